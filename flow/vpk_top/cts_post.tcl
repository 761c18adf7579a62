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
# Long nets are buffered here with a fifth of the slew limit in hand: the ECO stage can only resize on routed
# wires, and without it twelve routed nets came out up to 45 ps over the 320 ps limit at SS in sign-off
# (the slots' first layout, runs/top-dispatch-1.rst).
repair_design -slew_margin 20 -cap_margin 20
repair_timing_helper
set_dont_use [get_lib_cells */HB*]

# The repair leaves a few ends that miss hold where its fix took setup slack elsewhere (u_accept.holding,
# -13.3 ps after the repair, with 100 ps of setup slack on its own paths). For each such end, a buffer is
# tried in front of each input pin of its early path, from the end back to the start, and kept where the
# end's hold slack improves and the worst setup slack stays above the repair's margin; else it is removed.
proc mend_hold_ends {} {
  set margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]
  set mended 0
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    for {set round 0} {$round < 8} {incr round} {
      set early [find_timing_paths -path_delay min -to $pin]
      set hold [$early slack]
      if {$hold >= 0} {
        break
      }
      set setup_before [sta::worst_slack_cmd max]
      set floor [expr {min($margin, $setup_before)}]
      set candidates {}
      foreach point [lreverse [get_property $early points]] {
        set point_pin [get_property $point pin]
        if {[catch {$point_pin is_top_level_port} top_level]} {
          set top_level 0
        }
        if {[get_property $point_pin direction] eq "input" && !$top_level} {
          lappend candidates $point_pin
        }
      }
      set kept 0
      foreach candidate $candidates {
        set buffer [insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -load_pins $candidate \
          -buffer_name hold_mend -net_name hold_mend]
        estimate_parasitics -placement
        set after [[find_timing_paths -path_delay min -to $pin] slack]
        if {$after > $hold && [sta::worst_slack_cmd max] >= $floor} {
          set kept 1
          incr mended
          break
        }
        if {[catch {$buffer getName} buffer_name]} {
          set buffer_name [get_full_name $buffer]
        }
        if {$buffer_name eq ""} {
          error "mend_hold_ends: the inserted buffer has no name"
        }
        remove_buffers $buffer_name
        estimate_parasitics -placement
      }
      if {!$kept} {
        utl::warn FLW 941 "$name: hold [format %.1f [expr {$hold * 1e12}]] ps, no buffer on its early path keeps setup"
        break
      }
    }
  }
  utl::info FLW 942 "hold ends mended with $mended buffers"
}
mend_hold_ends
source [file join $::env(VPK_ROOT) flow vpk_top evict.tcl]
evict_column_buffers
mirror_crossing_runs
source [file join $::env(VPK_ROOT) flow vpk_top port_buffers.tcl]
buffer_bare_inputs
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
