# port budgets follow the tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper
source [file join $::env(VPK_ROOT) flow vpk_top evict.tcl]
evict_column_buffers
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
