# ============================================================================
# psa_engine.toml : sign-off configuration of the engine partition
# ============================================================================

include = "signoff/psa_engine.limits.toml"
design  = "designs/psa_engine.json"

[files]
synth = "build/psa_engine/synth.v"
def   = "build/psa_engine/final.def"
gds   = "build/psa_engine/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psa_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psa_engine.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# South ports face a spine stage of the top
[[timing.port]]
name      = ["search_valid", "search_data*", "result_ready", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.200]

[[timing.port]]
name      = ["search_credit", "basis_req_*", "result_data*", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = ["result_valid"]
modes     = ["func"]
output_ns = [0.0, 0.250]

# North ports take the top's fill budget and its strip buffer
[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]

# Scan ports run to the pipeline stages at the south centre of the top
[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.300]
output_ns = [0.0, 2.300]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# The kit ships an empty stub for this memory, so the project's model
# stands in for it.
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the partition's own synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, so the RTL leaves the scan ports open"
