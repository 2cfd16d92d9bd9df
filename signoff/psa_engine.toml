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
name      = ["search_valid", "search_data*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.210]
output_ns = [0.0, 0.210]

[[timing.port]]
name      = ["result_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.225]

[[timing.port]]
name      = ["result_data*"]
modes     = ["func"]
output_ns = [0.0, 0.280]

[[timing.port]]
name      = ["basis_req_*"]
modes     = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name      = ["search_credit"]
modes     = ["func"]
output_ns = [0.0, 0.315]

[[timing.port]]
name      = ["result_valid"]
modes     = ["func"]
output_ns = [0.0, 0.385]

# The reset comes from a register in the same spine stage
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.300]

# North ports take the top's fill budget and its strip buffer
[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]

# Scan ports run to the pipeline stages at the south centre of the top
[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.305]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.065]
output_ns = [0.0, 2.065]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The specification takes each fakeram_256x128 at 2.5 mW at least. Gated,
# the least-clocked of the sixteen basis-bank macros draws 0.88 mW over the
# workload from its Liberty view, so every instance gets the difference,
# rounded up, and none lies below the floor.
# The trace-queue macros lie above their 2.0 mW floor and get nothing.
[power]
macro_mw.fakeram_256x128 = 1.65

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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["basis_req_data[30]", "basis_req_data[31]", "result_data[21]", "result_data[22]",
          "result_data[0]", "result_data[1]", "result_data[2]", "result_data[3]", "result_data[4]", "result_data[5]", "result_data[6]", "result_data[7]", "result_data[8]", "result_data[9]", "result_data[10]", "result_data[11]", "result_data[12]", "result_data[13]", "result_data[14]", "result_data[15]", "result_data[16]"]
reason = "the engine field of requests and results is filled in by the top, and result bits 16 to 0 are reserved as 0 (interface document, sections 6 and 7)"

[[allow]]
what   = "unread_input"
names  = ["search_data[12]", "search_data[13]", "search_data[14]", "search_data[15]",
          "search_data[28]", "search_data[29]", "search_data[30]", "search_data[31]",
          "search_data[44]", "search_data[45]", "search_data[46]", "search_data[47]",
          "search_data[60]", "search_data[61]", "search_data[62]", "search_data[63]",
          "search_data[76]"]
reason = "sign-extension bits of the 12-bit samples in their 16-bit containers, which the header beat does not use either (interface document, section 5)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset into the partition's own synchronizer, which clears asynchronously and releases on clk; the top drives the pin from a register on clk"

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

# Design review S2: basis requests sent within the quiet period after reset
[[fault]]
name  = "s2_quiet_period"
patch = "tests/faults/s2_quiet_period.patch"
fails = "bench:run/test=core_reset,case=workload"

# Design review S3: compute reads with no empty cycle for a row write
[[fault]]
name  = "s3_row_write_cycle"
patch = "tests/faults/s3_row_write_cycle.patch"
fails = "bench:run/test=workload"

# Design review S5: resets taken from the cleared synchronizer stage
[[fault]]
name  = "s5_cleared_stage"
patch = "tests/faults/s5_cleared_stage.patch"
fails = "bench"

# Design review R4: fill beats taken without the tag check
[[fault]]
name  = "r4_fill_tag_check"
patch = "tests/faults/r4_fill_tag_check.patch"
fails = "bench:run/test=core_reset,case=workload"

# Design review R5: residual wraps instead of saturating
[[fault]]
name  = "r5_residual_wrap"
patch = "tests/faults/r5_residual_wrap.patch"
fails = "bench:run/test=lowenergy"

# Clock-gating review G1: the SRAM clock gates held shut
[[fault]]
name  = "g1_sram_gate_shut"
patch = "tests/faults/g1_sram_gate_shut.patch"
fails = "bench:run/test=basic"

# Clock-gating review G2: a register group's gate held shut
[[fault]]
name  = "g2_basis_gate_shut"
patch = "tests/faults/g2_basis_gate_shut.patch"
fails = "bench:run/test=workload"
