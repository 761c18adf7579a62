# placed timing of one mode: setup at SS, hold at FF, with the flow's wire estimate
# The total negative slacks count both corners.

proc figure {command} {
  with_output_to_variable text $command
  regexp {(-?[0-9]+\.?[0-9]*)\s*$} [string trim $text] -> value
  return $value
}

define_corners slow fast
foreach lib $::env(LAYOUT_LIBS_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set mode $::env(LAYOUT_MODE)
# behind a built tree the port budgets follow it
set built [info exists ::env(LAYOUT_PROPAGATED)]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)_$mode.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report [open $::env(LAYOUT_REPORT) a]
puts $report [format "%-6s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" $mode \
  [figure {report_checks -scenes slow -path_delay max -format slack_only -digits 1}] \
  [figure {report_tns -max -digits 1}] \
  [figure {report_checks -scenes fast -path_delay min -format slack_only -digits 1}] \
  [figure {report_tns -min -digits 1}]]
with_output_to_variable ends {report_checks -scenes slow -path_delay max -group_path_count 10 -format end}
with_output_to_variable paths {report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1}
puts $report $ends
puts $report $paths

# size, thresholds and utilization (cells, taps and macros over the core)
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set used [expr {$used + $size}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $report [format "cells %d slvt_pct %.1f cell_area_um2 %.1f utilization_pct %.1f" \
    $cells [expr {100.0 * $slvt / max($cells, 1)}] $area [expr {100.0 * $used / $core_area}]]
}
close $report
