# ============================================================================
# cts_post.tcl
# Slice tree repair, then port buffers and scan enable drive
# ============================================================================

source [file join [file dirname [info script]] .. scripts cts_post.tcl]
source [file join [file dirname [info script]] .. scripts slice_enable.tcl]
