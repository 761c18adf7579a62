# Stitch the scan flops into as many chains as there are scan_in ports, by place.
# The flops are cut into equal bands along SCAN_BAND_AXIS (y by default), and the
# bands are matched to the scan ports in the same order along that axis. Each chain
# runs out along the lower half of its band and back along the upper half, so it
# starts and ends beside its ports. QN feeds SI, so every chain inverts.

set block [ord::get_db_block]
set axis y
if {[info exists ::env(SCAN_BAND_AXIS)] && $::env(SCAN_BAND_AXIS) ne ""} {
  set axis $::env(SCAN_BAND_AXIS)
}
set limit 1000

proc centre {box axis} {
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  expr {([$box yMin] + [$box yMax]) / 2}
}

set across [expr {$axis eq "x" ? "y" : "x"}]

# scan flops and ports
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    lappend flops [list [centre [$inst getBBox] $axis] [centre [$inst getBBox] $across] $inst]
  }
}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend inputs [list [centre [$bterm getBBox] $axis] $chain]
  }
}
set chains [llength $inputs]
set count [llength $flops]
if {$chains == 0 || $count == 0} {
  error "scan: $count scan flops and $chains scan_in ports"
}
if {$count > $chains * $limit} {
  error "scan: $count flops need more than $chains chains of $limit"
}

# bands along the axis, in the order of the scan ports
set flops [lsort -integer -index 0 $flops]
set inputs [lsort -real -index 0 $inputs]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set longest 0
for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $inputs $band 1]
  set first [expr {($band * $count) / $chains}]
  set last [expr {(($band + 1) * $count) / $chains - 1}]
  set members [lrange $flops $first $last]
  set middle [expr {[llength $members] / 2}]
  set out [lsort -integer -index 1 [lrange $members 0 [expr {$middle - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $members $middle end]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach member [concat $out $back] {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$chain [$inst getName]"
    incr length
  }

  # the RTL ties scan_out low; the tie gives way to the chain's last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  $output disconnect
  $output connect $previous
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  puts "scan: chain $chain has $length flops"
  set longest [expr {max($longest, $length)}]
}
close $report
puts "scan: $count flops in $chains chains, longest $longest"
