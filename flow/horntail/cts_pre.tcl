# ============================================================================
# cts_pre.tcl
# Top clock hook ahead of the tree
# ============================================================================

source [file join [file dirname [info script]] .. scripts cts_pre.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
