# ============================================================================
# dont_use.tcl
# Cells that no repair may choose
# ============================================================================

# The floorplan and post-placement repairs run before the stock flow sets
# its list, so they would otherwise pick the platform's barred cells.
set_dont_use $::env(DONT_USE_CELLS)
