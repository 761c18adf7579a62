# port budgets follow the tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1

# hold repair may use the kit's delay cells, which the platform's pattern *xp* bars: one of them does the
# work of two or three small buffers, and with buffers alone about 750 hold buffers on the request inputs
# of the first lanes crowded the head's north-west corner, where detailed routing stalled at about 1,100
# violations (runs/top-route-4.rst)
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
set_dont_use [get_lib_cells */HB*]

# The repair leaves a few ends that miss hold where its fix took setup slack elsewhere (u_accept.holding,
# -13.3 ps after the repair, with 100 ps of setup slack on its own paths). Each such end gets buffers
# in front of its D pin, one at a time, while its own setup slack stays above the repair's margin.
proc mend_hold_ends {} {
  set margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]
  set mended 0
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    for {set round 0} {$round < 6} {incr round} {
      set worst [find_timing_paths -path_delay min -to $pin]
      if {[$worst slack] >= 0} {
        break
      }
      set late [find_timing_paths -path_delay max -to $pin]
      if {[llength $late] && [$late slack] < 3 * $margin} {
        utl::warn FLW 941 "$name: hold [format %.1f [expr {[$worst slack] * 1e12}]] ps, setup slack too small to mend"
        break
      }
      insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -load_pins $pin -buffer_name hold_mend -net_name hold_mend
      estimate_parasitics -placement
      incr mended
    }
  }
  utl::info FLW 942 "hold ends mended with $mended buffers"
}
mend_hold_ends
source [file join $::env(VPK_ROOT) flow vpk_top evict.tcl]
evict_column_buffers
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
