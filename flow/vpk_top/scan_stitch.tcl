# Stitched after the global placement, so that the chains do not pull flops about.
# The spine's chains are the scan ports that reach no slice. Each chain starts and
# ends at the free flop nearest its scan_in and scan_out pins, since both pins have
# port budgets. The other flops are cut into upright bands of equal count, matched
# to the ports from west to east; each chain climbs the western half of its band and
# comes back down the eastern half. QN feeds SI, so every chain inverts.
set block [ord::get_db_block]
set limit 1000

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre [$inst getBBox]] $inst]
  }
}
set inputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend inputs [list [lindex [centre [$bterm getBBox]] 0] $chain]
  }
}
set chains [llength $inputs]
set total [llength $flops]
if {$chains == 0 || $total > $chains * $limit} {
  utl::error FLW 930 "$total scan flops do not fit $chains chains of $limit"
}

proc nearest {flops bterm} {
  lassign [centre [$bterm getBBox]] x y
  set best 0
  set distance [expr {1 << 62}]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] fx fy
    set here [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $index
    }
  }
  return $best
}

set inputs [lsort -integer -index 0 $inputs]
set ends {}
foreach input $inputs {
  set chain [lindex $input 1]
  foreach port [list scan_in scan_out] {
    set index [nearest $flops [$block findBTerm "$port\[$chain\]"]]
    dict set ends $chain $port [lindex $flops $index]
    set flops [lreplace $flops $index $index]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set longest 0
for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $inputs $band 1]
  set members [lrange $flops [expr {($band * $count) / $chains}] [expr {(($band + 1) * $count) / $chains - 1}]]
  set middle [expr {[llength $members] / 2}]
  set up [lsort -integer -index 1 [lrange $members 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
  set members [concat [list [dict get $ends $chain scan_in]] $up $down [list [dict get $ends $chain scan_out]]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$chain [$inst getName]"
  }

  # synthesis ties the spine's scan outputs low; the tie gives way to the chain's last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  foreach iterm [$tied getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 931 "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
    }
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  $output disconnect
  $output connect $previous
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  set longest [expr {max($longest, [llength $members])}]
}
close $report
utl::info FLW 932 "$total scan flops in $chains chains, longest $longest"
