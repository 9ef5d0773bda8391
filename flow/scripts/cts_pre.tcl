# ============================================================================
# cts_pre.tcl
# Clock wire estimate before the tree
# ============================================================================

source [file join [file dirname [info script]] dont_use.tcl]

# The platform prices clock wires at 51 ohm/um, which makes the tree chase
# insertion delay that the routed trunks on M5 (19 ohm/um) never show.
set_wire_rc -clock -layer M5
