# ==============================================================================
# horntail.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/horntail.limits.toml"
design  = "designs/horntail.json"

[vars]
layout = "build/horntail/flow/results/asap7/horntail/base"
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
# functional modes only
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ahb_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, each released through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ahb_rst_n"]
modes  = ["scan_shift"]
reason = "test_mode selects the raw reset pin, which the tester holds steady through shift"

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
