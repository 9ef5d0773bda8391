# ==============================================================================
# horntail.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/horntail.limits.toml"
design  = "designs/horntail.json"

[vars]
layout = "build/horntail/flow/results/asap7/horntail/base_eco"
views  = "build/horntail_slice/views"
slice  = "build/horntail_slice/flow/results/asap7/horntail_slice/base"

[files]
synth = "build/horntail/synth/synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/horntail_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/horntail_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/horntail_mbist.sdc"]

# ------------------------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "horntail_slice"
lef  = "$views/horntail_slice.lef"
gds  = "$slice/6_final.gds"
lib  = { slow = "$views/horntail_slice_slow.lib", typical = "$views/horntail_slice_typ.lib", fast = "$views/horntail_slice_fast.lib" }

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Scan shift bypasses the synchronizers, so the reset entry covers the
# functional modes only. The sign-off searches no crossing in scan_shift,
# which only shifts the chains, so that mode needs no entry: there
# test_mode selects the raw reset pins, which the tester holds steady.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ahb_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, each released through its own domain's two-stage synchronizer"

# test_mode is fixed before a test starts and held for its length
[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "a static test pin that selects the reset bypass in both clock domains, set before either clock runs"

# Register access handshake between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.u_fabric.request", "u_register_block.u_core.acknowledge"]
reason = "four-phase request and acknowledge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.u_fabric.command_*", "u_register_block.u_core.read_data"]
reason = "command and read data are loaded before their request or acknowledge rises and held until the other side has answered"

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

# Address bits 5:0 are the line offset and bits 7:6 the channel's own slice
[[allow]]
what   = "constant_output"
names  = ["invalidate_addr"]
reason = "a back-invalidation names a 64-byte line of its own slice, so bits 5:0 of each channel's address are zero and bits 7:6 are the channel number"

[[allow]]
what   = "unread_input"
names  = ["lookup_addr", "ahb_htrans", "ahb_hwdata"]
reason = "the filter ignores the line offset (lookup address bits 5:0), the slave tells only IDLE from a transfer (HTRANS bit 0 separates NONSEQ from SEQ, which it treats alike), and its registers hold no field above bit 19 of the write data"

# ------------------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------------------

# The power virus over its steady window. The bumps feed the grid: VDD and
# VSS alternate on a 50 um pitch from (35, 26) um, VDD where column plus row
# is even, each a 16 um pad over the M9 strap of its own net 3 um beside the
# bump column, taken here as four points along that strap.
[power]
workload = "test=virus"
from_ns  = "virus_window_start_ns"
to_ns    = "virus_window_end_ns"
sources.VDD = [
  ["M9", 32.0, 20.0], ["M9", 32.0, 24.0], ["M9", 32.0, 28.0], ["M9", 32.0, 32.0],
  ["M9", 32.0, 120.0], ["M9", 32.0, 124.0], ["M9", 32.0, 128.0], ["M9", 32.0, 132.0],
  ["M9", 32.0, 220.0], ["M9", 32.0, 224.0], ["M9", 32.0, 228.0], ["M9", 32.0, 232.0],
  ["M9", 32.0, 320.0], ["M9", 32.0, 324.0], ["M9", 32.0, 328.0], ["M9", 32.0, 332.0],
  ["M9", 82.0, 70.0], ["M9", 82.0, 74.0], ["M9", 82.0, 78.0], ["M9", 82.0, 82.0],
  ["M9", 82.0, 170.0], ["M9", 82.0, 174.0], ["M9", 82.0, 178.0], ["M9", 82.0, 182.0],
  ["M9", 82.0, 270.0], ["M9", 82.0, 274.0], ["M9", 82.0, 278.0], ["M9", 82.0, 282.0],
  ["M9", 132.0, 20.0], ["M9", 132.0, 24.0], ["M9", 132.0, 28.0], ["M9", 132.0, 32.0],
  ["M9", 132.0, 120.0], ["M9", 132.0, 124.0], ["M9", 132.0, 128.0], ["M9", 132.0, 132.0],
  ["M9", 132.0, 220.0], ["M9", 132.0, 224.0], ["M9", 132.0, 228.0], ["M9", 132.0, 232.0],
  ["M9", 132.0, 320.0], ["M9", 132.0, 324.0], ["M9", 132.0, 328.0], ["M9", 132.0, 332.0],
  ["M9", 182.0, 70.0], ["M9", 182.0, 74.0], ["M9", 182.0, 78.0], ["M9", 182.0, 82.0],
  ["M9", 182.0, 170.0], ["M9", 182.0, 174.0], ["M9", 182.0, 178.0], ["M9", 182.0, 182.0],
  ["M9", 182.0, 270.0], ["M9", 182.0, 274.0], ["M9", 182.0, 278.0], ["M9", 182.0, 282.0],
  ["M9", 232.0, 20.0], ["M9", 232.0, 24.0], ["M9", 232.0, 28.0], ["M9", 232.0, 32.0],
  ["M9", 232.0, 120.0], ["M9", 232.0, 124.0], ["M9", 232.0, 128.0], ["M9", 232.0, 132.0],
  ["M9", 232.0, 220.0], ["M9", 232.0, 224.0], ["M9", 232.0, 228.0], ["M9", 232.0, 232.0],
  ["M9", 232.0, 320.0], ["M9", 232.0, 324.0], ["M9", 232.0, 328.0], ["M9", 232.0, 332.0],
  ["M9", 282.0, 70.0], ["M9", 282.0, 74.0], ["M9", 282.0, 78.0], ["M9", 282.0, 82.0],
  ["M9", 282.0, 170.0], ["M9", 282.0, 174.0], ["M9", 282.0, 178.0], ["M9", 282.0, 182.0],
  ["M9", 282.0, 270.0], ["M9", 282.0, 274.0], ["M9", 282.0, 278.0], ["M9", 282.0, 282.0],
  ["M9", 332.0, 20.0], ["M9", 332.0, 24.0], ["M9", 332.0, 28.0], ["M9", 332.0, 32.0],
  ["M9", 332.0, 120.0], ["M9", 332.0, 124.0], ["M9", 332.0, 128.0], ["M9", 332.0, 132.0],
  ["M9", 332.0, 220.0], ["M9", 332.0, 224.0], ["M9", 332.0, 228.0], ["M9", 332.0, 232.0],
  ["M9", 332.0, 320.0], ["M9", 332.0, 324.0], ["M9", 332.0, 328.0], ["M9", 332.0, 332.0],
  ["M9", 382.0, 70.0], ["M9", 382.0, 74.0], ["M9", 382.0, 78.0], ["M9", 382.0, 82.0],
  ["M9", 382.0, 170.0], ["M9", 382.0, 174.0], ["M9", 382.0, 178.0], ["M9", 382.0, 182.0],
  ["M9", 382.0, 270.0], ["M9", 382.0, 274.0], ["M9", 382.0, 278.0], ["M9", 382.0, 282.0],
  ["M9", 432.0, 20.0], ["M9", 432.0, 24.0], ["M9", 432.0, 28.0], ["M9", 432.0, 32.0],
  ["M9", 432.0, 120.0], ["M9", 432.0, 124.0], ["M9", 432.0, 128.0], ["M9", 432.0, 132.0],
  ["M9", 432.0, 220.0], ["M9", 432.0, 224.0], ["M9", 432.0, 228.0], ["M9", 432.0, 232.0],
  ["M9", 432.0, 320.0], ["M9", 432.0, 324.0], ["M9", 432.0, 328.0], ["M9", 432.0, 332.0],
]
sources.VSS = [
  ["M9", 38.0, 70.0], ["M9", 38.0, 74.0], ["M9", 38.0, 78.0], ["M9", 38.0, 82.0],
  ["M9", 38.0, 170.0], ["M9", 38.0, 174.0], ["M9", 38.0, 178.0], ["M9", 38.0, 182.0],
  ["M9", 38.0, 270.0], ["M9", 38.0, 274.0], ["M9", 38.0, 278.0], ["M9", 38.0, 282.0],
  ["M9", 88.0, 20.0], ["M9", 88.0, 24.0], ["M9", 88.0, 28.0], ["M9", 88.0, 32.0],
  ["M9", 88.0, 120.0], ["M9", 88.0, 124.0], ["M9", 88.0, 128.0], ["M9", 88.0, 132.0],
  ["M9", 88.0, 220.0], ["M9", 88.0, 224.0], ["M9", 88.0, 228.0], ["M9", 88.0, 232.0],
  ["M9", 88.0, 320.0], ["M9", 88.0, 324.0], ["M9", 88.0, 328.0], ["M9", 88.0, 332.0],
  ["M9", 138.0, 70.0], ["M9", 138.0, 74.0], ["M9", 138.0, 78.0], ["M9", 138.0, 82.0],
  ["M9", 138.0, 170.0], ["M9", 138.0, 174.0], ["M9", 138.0, 178.0], ["M9", 138.0, 182.0],
  ["M9", 138.0, 270.0], ["M9", 138.0, 274.0], ["M9", 138.0, 278.0], ["M9", 138.0, 282.0],
  ["M9", 188.0, 20.0], ["M9", 188.0, 24.0], ["M9", 188.0, 28.0], ["M9", 188.0, 32.0],
  ["M9", 188.0, 120.0], ["M9", 188.0, 124.0], ["M9", 188.0, 128.0], ["M9", 188.0, 132.0],
  ["M9", 188.0, 220.0], ["M9", 188.0, 224.0], ["M9", 188.0, 228.0], ["M9", 188.0, 232.0],
  ["M9", 188.0, 320.0], ["M9", 188.0, 324.0], ["M9", 188.0, 328.0], ["M9", 188.0, 332.0],
  ["M9", 238.0, 70.0], ["M9", 238.0, 74.0], ["M9", 238.0, 78.0], ["M9", 238.0, 82.0],
  ["M9", 238.0, 170.0], ["M9", 238.0, 174.0], ["M9", 238.0, 178.0], ["M9", 238.0, 182.0],
  ["M9", 238.0, 270.0], ["M9", 238.0, 274.0], ["M9", 238.0, 278.0], ["M9", 238.0, 282.0],
  ["M9", 288.0, 20.0], ["M9", 288.0, 24.0], ["M9", 288.0, 28.0], ["M9", 288.0, 32.0],
  ["M9", 288.0, 120.0], ["M9", 288.0, 124.0], ["M9", 288.0, 128.0], ["M9", 288.0, 132.0],
  ["M9", 288.0, 220.0], ["M9", 288.0, 224.0], ["M9", 288.0, 228.0], ["M9", 288.0, 232.0],
  ["M9", 288.0, 320.0], ["M9", 288.0, 324.0], ["M9", 288.0, 328.0], ["M9", 288.0, 332.0],
  ["M9", 338.0, 70.0], ["M9", 338.0, 74.0], ["M9", 338.0, 78.0], ["M9", 338.0, 82.0],
  ["M9", 338.0, 170.0], ["M9", 338.0, 174.0], ["M9", 338.0, 178.0], ["M9", 338.0, 182.0],
  ["M9", 338.0, 270.0], ["M9", 338.0, 274.0], ["M9", 338.0, 278.0], ["M9", 338.0, 282.0],
  ["M9", 388.0, 20.0], ["M9", 388.0, 24.0], ["M9", 388.0, 28.0], ["M9", 388.0, 32.0],
  ["M9", 388.0, 120.0], ["M9", 388.0, 124.0], ["M9", 388.0, 128.0], ["M9", 388.0, 132.0],
  ["M9", 388.0, 220.0], ["M9", 388.0, 224.0], ["M9", 388.0, 228.0], ["M9", 388.0, 232.0],
  ["M9", 388.0, 320.0], ["M9", 388.0, 324.0], ["M9", 388.0, 328.0], ["M9", 388.0, 332.0],
  ["M9", 438.0, 70.0], ["M9", 438.0, 74.0], ["M9", 438.0, 78.0], ["M9", 438.0, 82.0],
  ["M9", 438.0, 170.0], ["M9", 438.0, 174.0], ["M9", 438.0, 178.0], ["M9", 438.0, 182.0],
  ["M9", 438.0, 270.0], ["M9", 438.0, 274.0], ["M9", 438.0, 278.0], ["M9", 438.0, 282.0],
]
