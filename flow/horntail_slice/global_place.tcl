# ============================================================================
# global_place.tcl
# Slice global placement hook
# ============================================================================

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
