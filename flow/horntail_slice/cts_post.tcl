# ============================================================================
# cts_post.tcl
# Slice clock hook after the tree
# ============================================================================

source [file join [file dirname [info script]] clock_spread.tcl]
source [file join [file dirname [info script]] .. scripts cts_post.tcl]
