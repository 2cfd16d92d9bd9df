# ============================================================================
# psa_frontend.toml : sign-off configuration of the front-end partition
# ============================================================================

include = "signoff/psa_frontend.limits.toml"
design  = "designs/psa_frontend.json"

[files]
synth = "build/psa_frontend/synth.v"
def   = "build/psa_frontend/final.def"
gds   = "build/psa_frontend/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psa_frontend.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psa_frontend.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The event stream takes the top's budget and the spine crossing
[[timing.port]]
name      = ["event_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.395]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.465]

# Searches and configuration face the spine below
[[timing.port]]
name      = ["trace_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.190]

[[timing.port]]
name      = ["trace_valid"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["trace_data*"]
modes     = ["func"]
output_ns = [0.0, 0.220]

[[timing.port]]
name      = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.215]

[[timing.port]]
name      = ["cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 0.110]

# The reset comes from a register at the centre of the spine
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.180]
output_ns = [0.0, 2.180]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The specification takes each fakeram_256x128 at 2.5 mW at least. Gated,
# the least-clocked of the eight event-queue macros draws 0.24 mW over the
# workload from its Liberty view, so every instance gets the difference,
# rounded up, and none lies below the floor.
[power]
macro_mw.fakeram_256x128 = 2.27

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# The engines in the top's bench hold the trace-queue memory.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the front end's writable registers hold 16 bits at most, and the upper half of a write is ignored (interface document, section 8)"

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

# Design review S1: core trace scaled by the hit segment's reciprocal
[[fault]]
name  = "s1_core_reciprocal"
patch = "tests/faults/s1_core_reciprocal.patch"
fails = "bench:run/test=twohit"

# Clock-gating review G3: the lanes' gate enabled a cycle late
[[fault]]
name  = "g3_lanes_gate_late"
patch = "tests/faults/g3_lanes_gate_late.patch"
fails = "bench:run/test=basic"
