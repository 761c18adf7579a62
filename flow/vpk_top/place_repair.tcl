# each stage of the flow runs in a process of its own, and the flow sets the barred cells only in its global
# placement and resize steps, so this hook bars them again before it repairs
set_dont_use $::env(DONT_USE_CELLS)

# setup repair with ideal clocks before the tree, so that the tree starts from paths near their final length
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
source [file join $::env(VPK_ROOT) flow vpk_top evict.tcl]
evict_column_buffers
mirror_crossing_runs
detailed_placement
estimate_parasitics -placement
