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
# is even. Each 16 um pad covers one M9 strap of each rail, VDD centred 2 um
# east of the bump column and VSS 4 um west (flow/horntail/pdn.tcl). A bump
# feeds its own rail's strap along the pad's whole height, taken here as
# points 1 um apart.
[power]
workload = "test=virus"
from_ns  = "virus_window_start_ns"
to_ns    = "virus_window_end_ns"
sources.VDD = [
  ["M9", 37.0, 18.5], ["M9", 37.0, 19.5], ["M9", 37.0, 20.5], ["M9", 37.0, 21.5], ["M9", 37.0, 22.5], ["M9", 37.0, 23.5], ["M9", 37.0, 24.5], ["M9", 37.0, 25.5],
  ["M9", 37.0, 26.5], ["M9", 37.0, 27.5], ["M9", 37.0, 28.5], ["M9", 37.0, 29.5], ["M9", 37.0, 30.5], ["M9", 37.0, 31.5], ["M9", 37.0, 32.5], ["M9", 37.0, 33.5],
  ["M9", 37.0, 118.5], ["M9", 37.0, 119.5], ["M9", 37.0, 120.5], ["M9", 37.0, 121.5], ["M9", 37.0, 122.5], ["M9", 37.0, 123.5], ["M9", 37.0, 124.5], ["M9", 37.0, 125.5],
  ["M9", 37.0, 126.5], ["M9", 37.0, 127.5], ["M9", 37.0, 128.5], ["M9", 37.0, 129.5], ["M9", 37.0, 130.5], ["M9", 37.0, 131.5], ["M9", 37.0, 132.5], ["M9", 37.0, 133.5],
  ["M9", 37.0, 218.5], ["M9", 37.0, 219.5], ["M9", 37.0, 220.5], ["M9", 37.0, 221.5], ["M9", 37.0, 222.5], ["M9", 37.0, 223.5], ["M9", 37.0, 224.5], ["M9", 37.0, 225.5],
  ["M9", 37.0, 226.5], ["M9", 37.0, 227.5], ["M9", 37.0, 228.5], ["M9", 37.0, 229.5], ["M9", 37.0, 230.5], ["M9", 37.0, 231.5], ["M9", 37.0, 232.5], ["M9", 37.0, 233.5],
  ["M9", 37.0, 318.5], ["M9", 37.0, 319.5], ["M9", 37.0, 320.5], ["M9", 37.0, 321.5], ["M9", 37.0, 322.5], ["M9", 37.0, 323.5], ["M9", 37.0, 324.5], ["M9", 37.0, 325.5],
  ["M9", 37.0, 326.5], ["M9", 37.0, 327.5], ["M9", 37.0, 328.5], ["M9", 37.0, 329.5], ["M9", 37.0, 330.5], ["M9", 37.0, 331.5], ["M9", 37.0, 332.5], ["M9", 37.0, 333.5],
  ["M9", 87.0, 68.5], ["M9", 87.0, 69.5], ["M9", 87.0, 70.5], ["M9", 87.0, 71.5], ["M9", 87.0, 72.5], ["M9", 87.0, 73.5], ["M9", 87.0, 74.5], ["M9", 87.0, 75.5],
  ["M9", 87.0, 76.5], ["M9", 87.0, 77.5], ["M9", 87.0, 78.5], ["M9", 87.0, 79.5], ["M9", 87.0, 80.5], ["M9", 87.0, 81.5], ["M9", 87.0, 82.5], ["M9", 87.0, 83.5],
  ["M9", 87.0, 168.5], ["M9", 87.0, 169.5], ["M9", 87.0, 170.5], ["M9", 87.0, 171.5], ["M9", 87.0, 172.5], ["M9", 87.0, 173.5], ["M9", 87.0, 174.5], ["M9", 87.0, 175.5],
  ["M9", 87.0, 176.5], ["M9", 87.0, 177.5], ["M9", 87.0, 178.5], ["M9", 87.0, 179.5], ["M9", 87.0, 180.5], ["M9", 87.0, 181.5], ["M9", 87.0, 182.5], ["M9", 87.0, 183.5],
  ["M9", 87.0, 268.5], ["M9", 87.0, 269.5], ["M9", 87.0, 270.5], ["M9", 87.0, 271.5], ["M9", 87.0, 272.5], ["M9", 87.0, 273.5], ["M9", 87.0, 274.5], ["M9", 87.0, 275.5],
  ["M9", 87.0, 276.5], ["M9", 87.0, 277.5], ["M9", 87.0, 278.5], ["M9", 87.0, 279.5], ["M9", 87.0, 280.5], ["M9", 87.0, 281.5], ["M9", 87.0, 282.5], ["M9", 87.0, 283.5],
  ["M9", 137.0, 18.5], ["M9", 137.0, 19.5], ["M9", 137.0, 20.5], ["M9", 137.0, 21.5], ["M9", 137.0, 22.5], ["M9", 137.0, 23.5], ["M9", 137.0, 24.5], ["M9", 137.0, 25.5],
  ["M9", 137.0, 26.5], ["M9", 137.0, 27.5], ["M9", 137.0, 28.5], ["M9", 137.0, 29.5], ["M9", 137.0, 30.5], ["M9", 137.0, 31.5], ["M9", 137.0, 32.5], ["M9", 137.0, 33.5],
  ["M9", 137.0, 118.5], ["M9", 137.0, 119.5], ["M9", 137.0, 120.5], ["M9", 137.0, 121.5], ["M9", 137.0, 122.5], ["M9", 137.0, 123.5], ["M9", 137.0, 124.5], ["M9", 137.0, 125.5],
  ["M9", 137.0, 126.5], ["M9", 137.0, 127.5], ["M9", 137.0, 128.5], ["M9", 137.0, 129.5], ["M9", 137.0, 130.5], ["M9", 137.0, 131.5], ["M9", 137.0, 132.5], ["M9", 137.0, 133.5],
  ["M9", 137.0, 218.5], ["M9", 137.0, 219.5], ["M9", 137.0, 220.5], ["M9", 137.0, 221.5], ["M9", 137.0, 222.5], ["M9", 137.0, 223.5], ["M9", 137.0, 224.5], ["M9", 137.0, 225.5],
  ["M9", 137.0, 226.5], ["M9", 137.0, 227.5], ["M9", 137.0, 228.5], ["M9", 137.0, 229.5], ["M9", 137.0, 230.5], ["M9", 137.0, 231.5], ["M9", 137.0, 232.5], ["M9", 137.0, 233.5],
  ["M9", 137.0, 318.5], ["M9", 137.0, 319.5], ["M9", 137.0, 320.5], ["M9", 137.0, 321.5], ["M9", 137.0, 322.5], ["M9", 137.0, 323.5], ["M9", 137.0, 324.5], ["M9", 137.0, 325.5],
  ["M9", 137.0, 326.5], ["M9", 137.0, 327.5], ["M9", 137.0, 328.5], ["M9", 137.0, 329.5], ["M9", 137.0, 330.5], ["M9", 137.0, 331.5], ["M9", 137.0, 332.5], ["M9", 137.0, 333.5],
  ["M9", 187.0, 68.5], ["M9", 187.0, 69.5], ["M9", 187.0, 70.5], ["M9", 187.0, 71.5], ["M9", 187.0, 72.5], ["M9", 187.0, 73.5], ["M9", 187.0, 74.5], ["M9", 187.0, 75.5],
  ["M9", 187.0, 76.5], ["M9", 187.0, 77.5], ["M9", 187.0, 78.5], ["M9", 187.0, 79.5], ["M9", 187.0, 80.5], ["M9", 187.0, 81.5], ["M9", 187.0, 82.5], ["M9", 187.0, 83.5],
  ["M9", 187.0, 168.5], ["M9", 187.0, 169.5], ["M9", 187.0, 170.5], ["M9", 187.0, 171.5], ["M9", 187.0, 172.5], ["M9", 187.0, 173.5], ["M9", 187.0, 174.5], ["M9", 187.0, 175.5],
  ["M9", 187.0, 176.5], ["M9", 187.0, 177.5], ["M9", 187.0, 178.5], ["M9", 187.0, 179.5], ["M9", 187.0, 180.5], ["M9", 187.0, 181.5], ["M9", 187.0, 182.5], ["M9", 187.0, 183.5],
  ["M9", 187.0, 268.5], ["M9", 187.0, 269.5], ["M9", 187.0, 270.5], ["M9", 187.0, 271.5], ["M9", 187.0, 272.5], ["M9", 187.0, 273.5], ["M9", 187.0, 274.5], ["M9", 187.0, 275.5],
  ["M9", 187.0, 276.5], ["M9", 187.0, 277.5], ["M9", 187.0, 278.5], ["M9", 187.0, 279.5], ["M9", 187.0, 280.5], ["M9", 187.0, 281.5], ["M9", 187.0, 282.5], ["M9", 187.0, 283.5],
  ["M9", 237.0, 18.5], ["M9", 237.0, 19.5], ["M9", 237.0, 20.5], ["M9", 237.0, 21.5], ["M9", 237.0, 22.5], ["M9", 237.0, 23.5], ["M9", 237.0, 24.5], ["M9", 237.0, 25.5],
  ["M9", 237.0, 26.5], ["M9", 237.0, 27.5], ["M9", 237.0, 28.5], ["M9", 237.0, 29.5], ["M9", 237.0, 30.5], ["M9", 237.0, 31.5], ["M9", 237.0, 32.5], ["M9", 237.0, 33.5],
  ["M9", 237.0, 118.5], ["M9", 237.0, 119.5], ["M9", 237.0, 120.5], ["M9", 237.0, 121.5], ["M9", 237.0, 122.5], ["M9", 237.0, 123.5], ["M9", 237.0, 124.5], ["M9", 237.0, 125.5],
  ["M9", 237.0, 126.5], ["M9", 237.0, 127.5], ["M9", 237.0, 128.5], ["M9", 237.0, 129.5], ["M9", 237.0, 130.5], ["M9", 237.0, 131.5], ["M9", 237.0, 132.5], ["M9", 237.0, 133.5],
  ["M9", 237.0, 218.5], ["M9", 237.0, 219.5], ["M9", 237.0, 220.5], ["M9", 237.0, 221.5], ["M9", 237.0, 222.5], ["M9", 237.0, 223.5], ["M9", 237.0, 224.5], ["M9", 237.0, 225.5],
  ["M9", 237.0, 226.5], ["M9", 237.0, 227.5], ["M9", 237.0, 228.5], ["M9", 237.0, 229.5], ["M9", 237.0, 230.5], ["M9", 237.0, 231.5], ["M9", 237.0, 232.5], ["M9", 237.0, 233.5],
  ["M9", 237.0, 318.5], ["M9", 237.0, 319.5], ["M9", 237.0, 320.5], ["M9", 237.0, 321.5], ["M9", 237.0, 322.5], ["M9", 237.0, 323.5], ["M9", 237.0, 324.5], ["M9", 237.0, 325.5],
  ["M9", 237.0, 326.5], ["M9", 237.0, 327.5], ["M9", 237.0, 328.5], ["M9", 237.0, 329.5], ["M9", 237.0, 330.5], ["M9", 237.0, 331.5], ["M9", 237.0, 332.5], ["M9", 237.0, 333.5],
  ["M9", 287.0, 68.5], ["M9", 287.0, 69.5], ["M9", 287.0, 70.5], ["M9", 287.0, 71.5], ["M9", 287.0, 72.5], ["M9", 287.0, 73.5], ["M9", 287.0, 74.5], ["M9", 287.0, 75.5],
  ["M9", 287.0, 76.5], ["M9", 287.0, 77.5], ["M9", 287.0, 78.5], ["M9", 287.0, 79.5], ["M9", 287.0, 80.5], ["M9", 287.0, 81.5], ["M9", 287.0, 82.5], ["M9", 287.0, 83.5],
  ["M9", 287.0, 168.5], ["M9", 287.0, 169.5], ["M9", 287.0, 170.5], ["M9", 287.0, 171.5], ["M9", 287.0, 172.5], ["M9", 287.0, 173.5], ["M9", 287.0, 174.5], ["M9", 287.0, 175.5],
  ["M9", 287.0, 176.5], ["M9", 287.0, 177.5], ["M9", 287.0, 178.5], ["M9", 287.0, 179.5], ["M9", 287.0, 180.5], ["M9", 287.0, 181.5], ["M9", 287.0, 182.5], ["M9", 287.0, 183.5],
  ["M9", 287.0, 268.5], ["M9", 287.0, 269.5], ["M9", 287.0, 270.5], ["M9", 287.0, 271.5], ["M9", 287.0, 272.5], ["M9", 287.0, 273.5], ["M9", 287.0, 274.5], ["M9", 287.0, 275.5],
  ["M9", 287.0, 276.5], ["M9", 287.0, 277.5], ["M9", 287.0, 278.5], ["M9", 287.0, 279.5], ["M9", 287.0, 280.5], ["M9", 287.0, 281.5], ["M9", 287.0, 282.5], ["M9", 287.0, 283.5],
  ["M9", 337.0, 18.5], ["M9", 337.0, 19.5], ["M9", 337.0, 20.5], ["M9", 337.0, 21.5], ["M9", 337.0, 22.5], ["M9", 337.0, 23.5], ["M9", 337.0, 24.5], ["M9", 337.0, 25.5],
  ["M9", 337.0, 26.5], ["M9", 337.0, 27.5], ["M9", 337.0, 28.5], ["M9", 337.0, 29.5], ["M9", 337.0, 30.5], ["M9", 337.0, 31.5], ["M9", 337.0, 32.5], ["M9", 337.0, 33.5],
  ["M9", 337.0, 118.5], ["M9", 337.0, 119.5], ["M9", 337.0, 120.5], ["M9", 337.0, 121.5], ["M9", 337.0, 122.5], ["M9", 337.0, 123.5], ["M9", 337.0, 124.5], ["M9", 337.0, 125.5],
  ["M9", 337.0, 126.5], ["M9", 337.0, 127.5], ["M9", 337.0, 128.5], ["M9", 337.0, 129.5], ["M9", 337.0, 130.5], ["M9", 337.0, 131.5], ["M9", 337.0, 132.5], ["M9", 337.0, 133.5],
  ["M9", 337.0, 218.5], ["M9", 337.0, 219.5], ["M9", 337.0, 220.5], ["M9", 337.0, 221.5], ["M9", 337.0, 222.5], ["M9", 337.0, 223.5], ["M9", 337.0, 224.5], ["M9", 337.0, 225.5],
  ["M9", 337.0, 226.5], ["M9", 337.0, 227.5], ["M9", 337.0, 228.5], ["M9", 337.0, 229.5], ["M9", 337.0, 230.5], ["M9", 337.0, 231.5], ["M9", 337.0, 232.5], ["M9", 337.0, 233.5],
  ["M9", 337.0, 318.5], ["M9", 337.0, 319.5], ["M9", 337.0, 320.5], ["M9", 337.0, 321.5], ["M9", 337.0, 322.5], ["M9", 337.0, 323.5], ["M9", 337.0, 324.5], ["M9", 337.0, 325.5],
  ["M9", 337.0, 326.5], ["M9", 337.0, 327.5], ["M9", 337.0, 328.5], ["M9", 337.0, 329.5], ["M9", 337.0, 330.5], ["M9", 337.0, 331.5], ["M9", 337.0, 332.5], ["M9", 337.0, 333.5],
  ["M9", 387.0, 68.5], ["M9", 387.0, 69.5], ["M9", 387.0, 70.5], ["M9", 387.0, 71.5], ["M9", 387.0, 72.5], ["M9", 387.0, 73.5], ["M9", 387.0, 74.5], ["M9", 387.0, 75.5],
  ["M9", 387.0, 76.5], ["M9", 387.0, 77.5], ["M9", 387.0, 78.5], ["M9", 387.0, 79.5], ["M9", 387.0, 80.5], ["M9", 387.0, 81.5], ["M9", 387.0, 82.5], ["M9", 387.0, 83.5],
  ["M9", 387.0, 168.5], ["M9", 387.0, 169.5], ["M9", 387.0, 170.5], ["M9", 387.0, 171.5], ["M9", 387.0, 172.5], ["M9", 387.0, 173.5], ["M9", 387.0, 174.5], ["M9", 387.0, 175.5],
  ["M9", 387.0, 176.5], ["M9", 387.0, 177.5], ["M9", 387.0, 178.5], ["M9", 387.0, 179.5], ["M9", 387.0, 180.5], ["M9", 387.0, 181.5], ["M9", 387.0, 182.5], ["M9", 387.0, 183.5],
  ["M9", 387.0, 268.5], ["M9", 387.0, 269.5], ["M9", 387.0, 270.5], ["M9", 387.0, 271.5], ["M9", 387.0, 272.5], ["M9", 387.0, 273.5], ["M9", 387.0, 274.5], ["M9", 387.0, 275.5],
  ["M9", 387.0, 276.5], ["M9", 387.0, 277.5], ["M9", 387.0, 278.5], ["M9", 387.0, 279.5], ["M9", 387.0, 280.5], ["M9", 387.0, 281.5], ["M9", 387.0, 282.5], ["M9", 387.0, 283.5],
  ["M9", 437.0, 18.5], ["M9", 437.0, 19.5], ["M9", 437.0, 20.5], ["M9", 437.0, 21.5], ["M9", 437.0, 22.5], ["M9", 437.0, 23.5], ["M9", 437.0, 24.5], ["M9", 437.0, 25.5],
  ["M9", 437.0, 26.5], ["M9", 437.0, 27.5], ["M9", 437.0, 28.5], ["M9", 437.0, 29.5], ["M9", 437.0, 30.5], ["M9", 437.0, 31.5], ["M9", 437.0, 32.5], ["M9", 437.0, 33.5],
  ["M9", 437.0, 118.5], ["M9", 437.0, 119.5], ["M9", 437.0, 120.5], ["M9", 437.0, 121.5], ["M9", 437.0, 122.5], ["M9", 437.0, 123.5], ["M9", 437.0, 124.5], ["M9", 437.0, 125.5],
  ["M9", 437.0, 126.5], ["M9", 437.0, 127.5], ["M9", 437.0, 128.5], ["M9", 437.0, 129.5], ["M9", 437.0, 130.5], ["M9", 437.0, 131.5], ["M9", 437.0, 132.5], ["M9", 437.0, 133.5],
  ["M9", 437.0, 218.5], ["M9", 437.0, 219.5], ["M9", 437.0, 220.5], ["M9", 437.0, 221.5], ["M9", 437.0, 222.5], ["M9", 437.0, 223.5], ["M9", 437.0, 224.5], ["M9", 437.0, 225.5],
  ["M9", 437.0, 226.5], ["M9", 437.0, 227.5], ["M9", 437.0, 228.5], ["M9", 437.0, 229.5], ["M9", 437.0, 230.5], ["M9", 437.0, 231.5], ["M9", 437.0, 232.5], ["M9", 437.0, 233.5],
  ["M9", 437.0, 318.5], ["M9", 437.0, 319.5], ["M9", 437.0, 320.5], ["M9", 437.0, 321.5], ["M9", 437.0, 322.5], ["M9", 437.0, 323.5], ["M9", 437.0, 324.5], ["M9", 437.0, 325.5],
  ["M9", 437.0, 326.5], ["M9", 437.0, 327.5], ["M9", 437.0, 328.5], ["M9", 437.0, 329.5], ["M9", 437.0, 330.5], ["M9", 437.0, 331.5], ["M9", 437.0, 332.5], ["M9", 437.0, 333.5],
]
sources.VSS = [
  ["M9", 31.0, 68.5], ["M9", 31.0, 69.5], ["M9", 31.0, 70.5], ["M9", 31.0, 71.5], ["M9", 31.0, 72.5], ["M9", 31.0, 73.5], ["M9", 31.0, 74.5], ["M9", 31.0, 75.5],
  ["M9", 31.0, 76.5], ["M9", 31.0, 77.5], ["M9", 31.0, 78.5], ["M9", 31.0, 79.5], ["M9", 31.0, 80.5], ["M9", 31.0, 81.5], ["M9", 31.0, 82.5], ["M9", 31.0, 83.5],
  ["M9", 31.0, 168.5], ["M9", 31.0, 169.5], ["M9", 31.0, 170.5], ["M9", 31.0, 171.5], ["M9", 31.0, 172.5], ["M9", 31.0, 173.5], ["M9", 31.0, 174.5], ["M9", 31.0, 175.5],
  ["M9", 31.0, 176.5], ["M9", 31.0, 177.5], ["M9", 31.0, 178.5], ["M9", 31.0, 179.5], ["M9", 31.0, 180.5], ["M9", 31.0, 181.5], ["M9", 31.0, 182.5], ["M9", 31.0, 183.5],
  ["M9", 31.0, 268.5], ["M9", 31.0, 269.5], ["M9", 31.0, 270.5], ["M9", 31.0, 271.5], ["M9", 31.0, 272.5], ["M9", 31.0, 273.5], ["M9", 31.0, 274.5], ["M9", 31.0, 275.5],
  ["M9", 31.0, 276.5], ["M9", 31.0, 277.5], ["M9", 31.0, 278.5], ["M9", 31.0, 279.5], ["M9", 31.0, 280.5], ["M9", 31.0, 281.5], ["M9", 31.0, 282.5], ["M9", 31.0, 283.5],
  ["M9", 81.0, 18.5], ["M9", 81.0, 19.5], ["M9", 81.0, 20.5], ["M9", 81.0, 21.5], ["M9", 81.0, 22.5], ["M9", 81.0, 23.5], ["M9", 81.0, 24.5], ["M9", 81.0, 25.5],
  ["M9", 81.0, 26.5], ["M9", 81.0, 27.5], ["M9", 81.0, 28.5], ["M9", 81.0, 29.5], ["M9", 81.0, 30.5], ["M9", 81.0, 31.5], ["M9", 81.0, 32.5], ["M9", 81.0, 33.5],
  ["M9", 81.0, 118.5], ["M9", 81.0, 119.5], ["M9", 81.0, 120.5], ["M9", 81.0, 121.5], ["M9", 81.0, 122.5], ["M9", 81.0, 123.5], ["M9", 81.0, 124.5], ["M9", 81.0, 125.5],
  ["M9", 81.0, 126.5], ["M9", 81.0, 127.5], ["M9", 81.0, 128.5], ["M9", 81.0, 129.5], ["M9", 81.0, 130.5], ["M9", 81.0, 131.5], ["M9", 81.0, 132.5], ["M9", 81.0, 133.5],
  ["M9", 81.0, 218.5], ["M9", 81.0, 219.5], ["M9", 81.0, 220.5], ["M9", 81.0, 221.5], ["M9", 81.0, 222.5], ["M9", 81.0, 223.5], ["M9", 81.0, 224.5], ["M9", 81.0, 225.5],
  ["M9", 81.0, 226.5], ["M9", 81.0, 227.5], ["M9", 81.0, 228.5], ["M9", 81.0, 229.5], ["M9", 81.0, 230.5], ["M9", 81.0, 231.5], ["M9", 81.0, 232.5], ["M9", 81.0, 233.5],
  ["M9", 81.0, 318.5], ["M9", 81.0, 319.5], ["M9", 81.0, 320.5], ["M9", 81.0, 321.5], ["M9", 81.0, 322.5], ["M9", 81.0, 323.5], ["M9", 81.0, 324.5], ["M9", 81.0, 325.5],
  ["M9", 81.0, 326.5], ["M9", 81.0, 327.5], ["M9", 81.0, 328.5], ["M9", 81.0, 329.5], ["M9", 81.0, 330.5], ["M9", 81.0, 331.5], ["M9", 81.0, 332.5], ["M9", 81.0, 333.5],
  ["M9", 131.0, 68.5], ["M9", 131.0, 69.5], ["M9", 131.0, 70.5], ["M9", 131.0, 71.5], ["M9", 131.0, 72.5], ["M9", 131.0, 73.5], ["M9", 131.0, 74.5], ["M9", 131.0, 75.5],
  ["M9", 131.0, 76.5], ["M9", 131.0, 77.5], ["M9", 131.0, 78.5], ["M9", 131.0, 79.5], ["M9", 131.0, 80.5], ["M9", 131.0, 81.5], ["M9", 131.0, 82.5], ["M9", 131.0, 83.5],
  ["M9", 131.0, 168.5], ["M9", 131.0, 169.5], ["M9", 131.0, 170.5], ["M9", 131.0, 171.5], ["M9", 131.0, 172.5], ["M9", 131.0, 173.5], ["M9", 131.0, 174.5], ["M9", 131.0, 175.5],
  ["M9", 131.0, 176.5], ["M9", 131.0, 177.5], ["M9", 131.0, 178.5], ["M9", 131.0, 179.5], ["M9", 131.0, 180.5], ["M9", 131.0, 181.5], ["M9", 131.0, 182.5], ["M9", 131.0, 183.5],
  ["M9", 131.0, 268.5], ["M9", 131.0, 269.5], ["M9", 131.0, 270.5], ["M9", 131.0, 271.5], ["M9", 131.0, 272.5], ["M9", 131.0, 273.5], ["M9", 131.0, 274.5], ["M9", 131.0, 275.5],
  ["M9", 131.0, 276.5], ["M9", 131.0, 277.5], ["M9", 131.0, 278.5], ["M9", 131.0, 279.5], ["M9", 131.0, 280.5], ["M9", 131.0, 281.5], ["M9", 131.0, 282.5], ["M9", 131.0, 283.5],
  ["M9", 181.0, 18.5], ["M9", 181.0, 19.5], ["M9", 181.0, 20.5], ["M9", 181.0, 21.5], ["M9", 181.0, 22.5], ["M9", 181.0, 23.5], ["M9", 181.0, 24.5], ["M9", 181.0, 25.5],
  ["M9", 181.0, 26.5], ["M9", 181.0, 27.5], ["M9", 181.0, 28.5], ["M9", 181.0, 29.5], ["M9", 181.0, 30.5], ["M9", 181.0, 31.5], ["M9", 181.0, 32.5], ["M9", 181.0, 33.5],
  ["M9", 181.0, 118.5], ["M9", 181.0, 119.5], ["M9", 181.0, 120.5], ["M9", 181.0, 121.5], ["M9", 181.0, 122.5], ["M9", 181.0, 123.5], ["M9", 181.0, 124.5], ["M9", 181.0, 125.5],
  ["M9", 181.0, 126.5], ["M9", 181.0, 127.5], ["M9", 181.0, 128.5], ["M9", 181.0, 129.5], ["M9", 181.0, 130.5], ["M9", 181.0, 131.5], ["M9", 181.0, 132.5], ["M9", 181.0, 133.5],
  ["M9", 181.0, 218.5], ["M9", 181.0, 219.5], ["M9", 181.0, 220.5], ["M9", 181.0, 221.5], ["M9", 181.0, 222.5], ["M9", 181.0, 223.5], ["M9", 181.0, 224.5], ["M9", 181.0, 225.5],
  ["M9", 181.0, 226.5], ["M9", 181.0, 227.5], ["M9", 181.0, 228.5], ["M9", 181.0, 229.5], ["M9", 181.0, 230.5], ["M9", 181.0, 231.5], ["M9", 181.0, 232.5], ["M9", 181.0, 233.5],
  ["M9", 181.0, 318.5], ["M9", 181.0, 319.5], ["M9", 181.0, 320.5], ["M9", 181.0, 321.5], ["M9", 181.0, 322.5], ["M9", 181.0, 323.5], ["M9", 181.0, 324.5], ["M9", 181.0, 325.5],
  ["M9", 181.0, 326.5], ["M9", 181.0, 327.5], ["M9", 181.0, 328.5], ["M9", 181.0, 329.5], ["M9", 181.0, 330.5], ["M9", 181.0, 331.5], ["M9", 181.0, 332.5], ["M9", 181.0, 333.5],
  ["M9", 231.0, 68.5], ["M9", 231.0, 69.5], ["M9", 231.0, 70.5], ["M9", 231.0, 71.5], ["M9", 231.0, 72.5], ["M9", 231.0, 73.5], ["M9", 231.0, 74.5], ["M9", 231.0, 75.5],
  ["M9", 231.0, 76.5], ["M9", 231.0, 77.5], ["M9", 231.0, 78.5], ["M9", 231.0, 79.5], ["M9", 231.0, 80.5], ["M9", 231.0, 81.5], ["M9", 231.0, 82.5], ["M9", 231.0, 83.5],
  ["M9", 231.0, 168.5], ["M9", 231.0, 169.5], ["M9", 231.0, 170.5], ["M9", 231.0, 171.5], ["M9", 231.0, 172.5], ["M9", 231.0, 173.5], ["M9", 231.0, 174.5], ["M9", 231.0, 175.5],
  ["M9", 231.0, 176.5], ["M9", 231.0, 177.5], ["M9", 231.0, 178.5], ["M9", 231.0, 179.5], ["M9", 231.0, 180.5], ["M9", 231.0, 181.5], ["M9", 231.0, 182.5], ["M9", 231.0, 183.5],
  ["M9", 231.0, 268.5], ["M9", 231.0, 269.5], ["M9", 231.0, 270.5], ["M9", 231.0, 271.5], ["M9", 231.0, 272.5], ["M9", 231.0, 273.5], ["M9", 231.0, 274.5], ["M9", 231.0, 275.5],
  ["M9", 231.0, 276.5], ["M9", 231.0, 277.5], ["M9", 231.0, 278.5], ["M9", 231.0, 279.5], ["M9", 231.0, 280.5], ["M9", 231.0, 281.5], ["M9", 231.0, 282.5], ["M9", 231.0, 283.5],
  ["M9", 281.0, 18.5], ["M9", 281.0, 19.5], ["M9", 281.0, 20.5], ["M9", 281.0, 21.5], ["M9", 281.0, 22.5], ["M9", 281.0, 23.5], ["M9", 281.0, 24.5], ["M9", 281.0, 25.5],
  ["M9", 281.0, 26.5], ["M9", 281.0, 27.5], ["M9", 281.0, 28.5], ["M9", 281.0, 29.5], ["M9", 281.0, 30.5], ["M9", 281.0, 31.5], ["M9", 281.0, 32.5], ["M9", 281.0, 33.5],
  ["M9", 281.0, 118.5], ["M9", 281.0, 119.5], ["M9", 281.0, 120.5], ["M9", 281.0, 121.5], ["M9", 281.0, 122.5], ["M9", 281.0, 123.5], ["M9", 281.0, 124.5], ["M9", 281.0, 125.5],
  ["M9", 281.0, 126.5], ["M9", 281.0, 127.5], ["M9", 281.0, 128.5], ["M9", 281.0, 129.5], ["M9", 281.0, 130.5], ["M9", 281.0, 131.5], ["M9", 281.0, 132.5], ["M9", 281.0, 133.5],
  ["M9", 281.0, 218.5], ["M9", 281.0, 219.5], ["M9", 281.0, 220.5], ["M9", 281.0, 221.5], ["M9", 281.0, 222.5], ["M9", 281.0, 223.5], ["M9", 281.0, 224.5], ["M9", 281.0, 225.5],
  ["M9", 281.0, 226.5], ["M9", 281.0, 227.5], ["M9", 281.0, 228.5], ["M9", 281.0, 229.5], ["M9", 281.0, 230.5], ["M9", 281.0, 231.5], ["M9", 281.0, 232.5], ["M9", 281.0, 233.5],
  ["M9", 281.0, 318.5], ["M9", 281.0, 319.5], ["M9", 281.0, 320.5], ["M9", 281.0, 321.5], ["M9", 281.0, 322.5], ["M9", 281.0, 323.5], ["M9", 281.0, 324.5], ["M9", 281.0, 325.5],
  ["M9", 281.0, 326.5], ["M9", 281.0, 327.5], ["M9", 281.0, 328.5], ["M9", 281.0, 329.5], ["M9", 281.0, 330.5], ["M9", 281.0, 331.5], ["M9", 281.0, 332.5], ["M9", 281.0, 333.5],
  ["M9", 331.0, 68.5], ["M9", 331.0, 69.5], ["M9", 331.0, 70.5], ["M9", 331.0, 71.5], ["M9", 331.0, 72.5], ["M9", 331.0, 73.5], ["M9", 331.0, 74.5], ["M9", 331.0, 75.5],
  ["M9", 331.0, 76.5], ["M9", 331.0, 77.5], ["M9", 331.0, 78.5], ["M9", 331.0, 79.5], ["M9", 331.0, 80.5], ["M9", 331.0, 81.5], ["M9", 331.0, 82.5], ["M9", 331.0, 83.5],
  ["M9", 331.0, 168.5], ["M9", 331.0, 169.5], ["M9", 331.0, 170.5], ["M9", 331.0, 171.5], ["M9", 331.0, 172.5], ["M9", 331.0, 173.5], ["M9", 331.0, 174.5], ["M9", 331.0, 175.5],
  ["M9", 331.0, 176.5], ["M9", 331.0, 177.5], ["M9", 331.0, 178.5], ["M9", 331.0, 179.5], ["M9", 331.0, 180.5], ["M9", 331.0, 181.5], ["M9", 331.0, 182.5], ["M9", 331.0, 183.5],
  ["M9", 331.0, 268.5], ["M9", 331.0, 269.5], ["M9", 331.0, 270.5], ["M9", 331.0, 271.5], ["M9", 331.0, 272.5], ["M9", 331.0, 273.5], ["M9", 331.0, 274.5], ["M9", 331.0, 275.5],
  ["M9", 331.0, 276.5], ["M9", 331.0, 277.5], ["M9", 331.0, 278.5], ["M9", 331.0, 279.5], ["M9", 331.0, 280.5], ["M9", 331.0, 281.5], ["M9", 331.0, 282.5], ["M9", 331.0, 283.5],
  ["M9", 381.0, 18.5], ["M9", 381.0, 19.5], ["M9", 381.0, 20.5], ["M9", 381.0, 21.5], ["M9", 381.0, 22.5], ["M9", 381.0, 23.5], ["M9", 381.0, 24.5], ["M9", 381.0, 25.5],
  ["M9", 381.0, 26.5], ["M9", 381.0, 27.5], ["M9", 381.0, 28.5], ["M9", 381.0, 29.5], ["M9", 381.0, 30.5], ["M9", 381.0, 31.5], ["M9", 381.0, 32.5], ["M9", 381.0, 33.5],
  ["M9", 381.0, 118.5], ["M9", 381.0, 119.5], ["M9", 381.0, 120.5], ["M9", 381.0, 121.5], ["M9", 381.0, 122.5], ["M9", 381.0, 123.5], ["M9", 381.0, 124.5], ["M9", 381.0, 125.5],
  ["M9", 381.0, 126.5], ["M9", 381.0, 127.5], ["M9", 381.0, 128.5], ["M9", 381.0, 129.5], ["M9", 381.0, 130.5], ["M9", 381.0, 131.5], ["M9", 381.0, 132.5], ["M9", 381.0, 133.5],
  ["M9", 381.0, 218.5], ["M9", 381.0, 219.5], ["M9", 381.0, 220.5], ["M9", 381.0, 221.5], ["M9", 381.0, 222.5], ["M9", 381.0, 223.5], ["M9", 381.0, 224.5], ["M9", 381.0, 225.5],
  ["M9", 381.0, 226.5], ["M9", 381.0, 227.5], ["M9", 381.0, 228.5], ["M9", 381.0, 229.5], ["M9", 381.0, 230.5], ["M9", 381.0, 231.5], ["M9", 381.0, 232.5], ["M9", 381.0, 233.5],
  ["M9", 381.0, 318.5], ["M9", 381.0, 319.5], ["M9", 381.0, 320.5], ["M9", 381.0, 321.5], ["M9", 381.0, 322.5], ["M9", 381.0, 323.5], ["M9", 381.0, 324.5], ["M9", 381.0, 325.5],
  ["M9", 381.0, 326.5], ["M9", 381.0, 327.5], ["M9", 381.0, 328.5], ["M9", 381.0, 329.5], ["M9", 381.0, 330.5], ["M9", 381.0, 331.5], ["M9", 381.0, 332.5], ["M9", 381.0, 333.5],
  ["M9", 431.0, 68.5], ["M9", 431.0, 69.5], ["M9", 431.0, 70.5], ["M9", 431.0, 71.5], ["M9", 431.0, 72.5], ["M9", 431.0, 73.5], ["M9", 431.0, 74.5], ["M9", 431.0, 75.5],
  ["M9", 431.0, 76.5], ["M9", 431.0, 77.5], ["M9", 431.0, 78.5], ["M9", 431.0, 79.5], ["M9", 431.0, 80.5], ["M9", 431.0, 81.5], ["M9", 431.0, 82.5], ["M9", 431.0, 83.5],
  ["M9", 431.0, 168.5], ["M9", 431.0, 169.5], ["M9", 431.0, 170.5], ["M9", 431.0, 171.5], ["M9", 431.0, 172.5], ["M9", 431.0, 173.5], ["M9", 431.0, 174.5], ["M9", 431.0, 175.5],
  ["M9", 431.0, 176.5], ["M9", 431.0, 177.5], ["M9", 431.0, 178.5], ["M9", 431.0, 179.5], ["M9", 431.0, 180.5], ["M9", 431.0, 181.5], ["M9", 431.0, 182.5], ["M9", 431.0, 183.5],
  ["M9", 431.0, 268.5], ["M9", 431.0, 269.5], ["M9", 431.0, 270.5], ["M9", 431.0, 271.5], ["M9", 431.0, 272.5], ["M9", 431.0, 273.5], ["M9", 431.0, 274.5], ["M9", 431.0, 275.5],
  ["M9", 431.0, 276.5], ["M9", 431.0, 277.5], ["M9", 431.0, 278.5], ["M9", 431.0, 279.5], ["M9", 431.0, 280.5], ["M9", 431.0, 281.5], ["M9", 431.0, 282.5], ["M9", 431.0, 283.5],
]
