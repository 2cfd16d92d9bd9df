# ============================================================================
# psa_locator.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/psa_locator.limits.toml"
design   = "designs/psa_locator.json"
patience = 3

[files]
synth = "build/psa_locator/synth.v"
def   = "build/psa_locator/final.def"
gds   = "build/psa_locator/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psa_locator.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psa_locator.shift.sdc"]

# ----------------------------------------------------------------------------
# Partitions and macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "psa_engine"
lef   = "build/psa_engine/psa_engine.lef"
gds   = "build/psa_engine/final.gds"
lib   = { slow = "build/psa_engine/psa_engine_slow.lib", typical = "build/psa_engine/psa_engine_typical.lib", fast = "build/psa_engine/psa_engine_fast.lib" }
report = "build/psa_engine/signoff/report.json"

[[macro]]
name  = "psa_frontend"
lef   = "build/psa_frontend/psa_frontend.lef"
gds   = "build/psa_frontend/final.gds"
lib   = { slow = "build/psa_frontend/psa_frontend_slow.lib", typical = "build/psa_frontend/psa_frontend_typical.lib", fast = "build/psa_frontend/psa_frontend_fast.lib" }
report = "build/psa_frontend/signoff/report.json"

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
reason = "core reset, asserted asynchronously and released through the root synchronizer at the centre; each unit takes it from its own register on clk"

[[crossing]]
scheme = "static"
from   = ["u_engine*.result_data[0]", "u_engine*.result_data[1]", "u_engine*.result_data[2]", "u_engine*.result_data[3]", "u_engine*.result_data[4]", "u_engine*.result_data[5]", "u_engine*.result_data[6]", "u_engine*.result_data[7]", "u_engine*.result_data[8]", "u_engine*.result_data[9]", "u_engine*.result_data[10]", "u_engine*.result_data[11]", "u_engine*.result_data[12]", "u_engine*.result_data[13]", "u_engine*.result_data[14]", "u_engine*.result_data[15]", "u_engine*.result_data[16]"]
to     = ["u_spine*.u_local.entry_q"]
reason = "reserved result bits, which every engine ties to 0, so its timing view gives them no arc (interface document, section 7)"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register-port reset, asserted asynchronously and released through its synchronizer in the east column"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "the master's request, held until it samples reg_ack, enters the core through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.core_ack_q*"]
reason = "the core's acknowledge returns to reg_clk through two stages"

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the master from the request to the acknowledge, and taken at the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.core_rdata_q*"]
reason = "loaded before the acknowledge rises and taken into reg_rdata at the rising edge of the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, so the RTL leaves the scan ports open"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each plants the failing case of a serious design review finding in the
# level's own RTL, and the bench run named must catch it.

# Design review R6: core read-data register cleared by the core reset
[[fault]]
name  = "r6_read_data_reset"
patch = "tests/faults/r6_read_data_reset.patch"
fails = "bench:run/test=read_crossing"
