# ============================================================================
# cts_post.tcl
# Port budgets on the built tree, then repair
# ============================================================================

# The SDC counts port budgets from the mean clock arrival at the registers,
# which exists only once the tree is built. It is read again here, and the
# stock repair after the tree is skipped so that it runs against these.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] dont_use.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
