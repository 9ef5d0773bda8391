# ==============================================================================
# horntail_slice_1150.toml
# Sign-off of the slice partition, 1150 MHz grade
# ==============================================================================

include = "signoff/horntail_slice_1150.limits.toml"
design  = "designs/horntail_slice_1150.json"

# The partition is laid out afresh in the flow variant g1150, and its final
# layout is g1150_eco, after its hold repair stage
[vars]
build  = "build"
layout = "$build/horntail_slice/flow/results/asap7/horntail_slice/g1150_eco"

[files]
synth = "$build/horntail_slice/synth_1150/synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/horntail_slice_1150_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/horntail_slice_1150_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/horntail_slice_1150_mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The partition's own budgets, derived from the top's pipeline in the
# functional constraints. They are the top side's delays, not shares of the
# period, and stay as released. Lanes, wake requests, the channel's credit
# and done and the reset leave a top register one edge before the slice
# captures them.
[[timing.port]]
name     = ["core_rst_n", "lane_valid*", "lane_line*", "lane_opcode*", "lane_agent*", "lane_port*", "lane_slot*", "wake_request*", "inv_credit", "inv_done"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.25]

# Results, credits, status, events and the channel are captured by a top
# register one edge after the slice launches them
[[timing.port]]
name      = ["lane_credit*", "bank_result_*", "group_awake*", "init_done", "bank_idle", "parity_error*", "eviction*", "reserved_opcode*", "inv_valid", "inv_line*", "inv_targets*", "inv_active", "credit_overflow", "mbist_error"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.38]

# Configuration and MBIST controls come from the north half of the spine
[[timing.port]]
name     = ["sleep_enable", "sleep_interval_exp*", "mbist_active", "mbist_enable", "mbist_write", "mbist_read", "mbist_addr*", "mbist_data"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.33]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The predictor macros stand in the top's RTL, which the bench around the
# slice compiles
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Logic added by the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice's reset arrives already synchronized from the top, so its test interface has no reset bypass to select; the port is kept so that every partition instance is wired alike"

# ------------------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------------------

# The power virus over its steady window; the slice is fed over its M6 pins
[power]
workload = "test=virus"
from_ns  = "virus_window_start_ns"
to_ns    = "virus_window_end_ns"
