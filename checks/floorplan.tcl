# floorplan and scan targets of a placed level, read from its DEF
# environment: CHECK_LEVEL (vpk_slice or vpk_top), CHECK_DEF, CHECK_LEFS, CHECK_CONFIG, CHECK_STITCHED (1 once chains are stitched)

set level $::env(CHECK_LEVEL)
set failures 0
set checks 0

proc pass {name text} {
  incr ::checks
  puts "PASS $name: $text"
}

proc fail {name text} {
  incr ::checks
  incr ::failures
  puts "FAIL $name: $text"
}

proc judge {name ok text} {
  if {$ok} {
    pass $name $text
  } else {
    fail $name $text
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc overlap_area {a b} {
  set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  if {$width <= 0 || $height <= 0} {
    return 0
  }
  return [expr {double($width) * $height}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# flow settings
set config [open $::env(CHECK_CONFIG)]
set settings [dict create]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# instances by kind
set macros {}
set cell_area 0.0
set flops 0
set scan_flops 0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    incr flops
  }
  if {[regexp {^SDF} $name]} {
    incr scan_flops
  }
  if {![string match TAPCELL* $name]} {
    incr logic_cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]

# every placed instance is placed and inside the die
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced unplaced instances"
judge inside_die [expr {$outside == 0}] "$outside instances outside the die"

# macros: on the grid, inside the core, no overlap, halo kept clear of cells
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  lassign [$inst getLocation] x y
  set grid [expr {max(1, int(round([$tech getManufacturingGrid])))}]
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "[$inst getName] off the grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    if {[overlap_area $box [$other getBBox]] > 0} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
judge macros_legal [expr {[llength $illegal] == 0}] [expr {[llength $illegal] ? [join $illegal "; "] : "[llength $macros] macros inside the core, apart"}]

set halo_um 1.0
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {int($halo_um * $dbu)}]
  set halo [odb::Rect]
  $halo init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[overlap_area $halo $cell_box] > 0} {
      incr intruders
    }
  }
}
judge macro_keepout [expr {$intruders == 0}] "$intruders standard cells inside the ${halo_um} um keep-out around macros"

# supplies: every supply pin of every instance on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supplies [expr {[llength $loose] == 0}] "[llength $loose] supply pins unconnected [lrange $loose 0 4]"

# routing layers
set top_layer [expr {$level eq "vpk_slice" ? "M6" : "M7"}]
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
judge routing_layer [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER $max_layer, target $top_layer"
set high_pins {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# pin edges
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return [list $best [um [expr {$x - [$die xMin]}]] [um [expr {$y - [$die yMin]}]]]
}

proc check_pins {name pattern side lower upper} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [pin_side $bterm] edge x y
    set along [expr {$side in {north south} ? $x / $::die_width : $y / $::die_height}]
    if {$edge ne $side || $along < $lower || $along > $upper} {
      lappend wrong "[$bterm getName] $edge [format %.2f $along]"
    }
  }
  if {$count == 0} {
    fail $name "no pin matches $pattern"
    return
  }
  judge $name [expr {[llength $wrong] == 0}] "$count pins $pattern on the $side edge within [format %.2f $lower]..[format %.2f $upper]; wrong: [lrange $wrong 0 4]"
}

set slvt_pct [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
judge slvt_share [expr {$slvt_pct <= 32.0}] [format "%.1f%% of %d cells are SLVT, at most 32%%" $slvt_pct $logic_cells]

if {$level eq "vpk_slice"} {
  judge utilization [expr {abs($utilization - 62.0) <= 3.0}] [format "%.1f%% of the core in cells, taps and macros, target 62%%" $utilization]
  check_pins pins_west * west 0.0 1.0

  # data macros: one row of two facing pairs at the east edge, tag macro on the south edge
  set data {}
  set tag {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 { lappend data $inst }
      fakeram7_64x28 { lappend tag $inst }
    }
  }
  judge macro_count [expr {[llength $data] == 4 && [llength $tag] == 1 && [llength $macros] == 5}] "[llength $data] data macros, [llength $tag] tag macro, [llength $macros] macros"
  # one row on the south edge, west to east words 0 to 3, mirrored and unmirrored in turn, so that each
  # pair's pin edges face across its own channel
  set row [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $data]
  set bottoms [lsort -unique [lmap inst $data {[$inst getBBox] yMin}]]
  set in_row [expr {[llength $data] == 4 && [llength $bottoms] == 1 && [um [expr {[lindex $bottoms 0] - [$core yMin]}]] <= 2.0}]
  judge data_row $in_row "data macros at x [lmap inst $row {format %.2f [um [lindex [$inst getLocation] 0]]}] um, bottoms at y [lmap y $bottoms {format %.2f [um $y]}] um"
  if {$in_row} {
    set orients [lmap inst $row {$inst getOrient}]
    judge data_pairs [expr {$orients eq {MY R0 MY R0}}] "orientations west to east $orients, target MY R0 MY R0"
    foreach first {0 2} {
      set west [lindex $row $first]
      set east [lindex $row [expr {$first + 1}]]
      set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      judge data_channel_$first [expr {$channel >= 9.0 && $channel <= 14.0}] [format "datapath channel %.2f um between words %d and %d, target about 11" $channel $first [expr {$first + 1}]]
    }
    set east_gap [um [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
    judge data_east [expr {$east_gap <= 2.0}] [format "last data macro %.2f um from the core's east edge" $east_gap]
  }
  if {[llength $tag] == 1} {
    set tag_box [[lindex $tag 0] getBBox]
    set tag_south [um [expr {[$tag_box yMin] - [$core yMin]}]]
    judge tag_south [expr {$tag_south <= 2.0}] [format "tag macro %.2f um above the core's south edge" $tag_south]
  }
  set chains 8
} else {
  set ratio [expr {$die_height / $die_width}]
  judge aspect [expr {$ratio >= 1.2 && $ratio <= 1.4}] [format "height over width %.3f, target about 1.3" $ratio]
  check_pins pins_request req_* north 0.25 0.75
  check_pins pins_response rsp_* north 0.25 0.75
  check_pins pins_l2 l2_* south 0.0 1.0
  check_pins pins_scan scan_* south 0.0 1.0
  check_pins pins_clock clk south 0.25 0.75
  check_pins pins_reset rst_n south 0.25 0.75

  # slices: 4 rows x 2 columns, right R0, left MY, every gap at most 12 um
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vpk_slice"} {
      lappend slices $inst
    }
  }
  judge slice_count [expr {[llength $slices] == 8}] "[llength $slices] slice instances"
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set wrong {}
  set left {}
  set right {}
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box xMin] >= $middle - 10 * $dbu} {
      lappend right $inst
      set want R0
    } else {
      lappend left $inst
      set want MY
    }
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  judge slice_orientation [expr {[llength $wrong] == 0 && [llength $left] == 4 && [llength $right] == 4}] "[llength $left] left, [llength $right] right; wrong: $wrong"
  set gaps {}
  foreach inst $left {
    set box [$inst getBBox]
    foreach other $right {
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend gaps [um [expr {[$other_box xMin] - [$box xMax]}]]
      }
    }
  }
  foreach column [list $left $right] {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    for {set row 1} {$row < [llength $ordered]} {incr row} {
      set below [[lindex $ordered [expr {$row - 1}]] getBBox]
      set above [[lindex $ordered $row] getBBox]
      lappend gaps [um [expr {[$above yMin] - [$below yMax]}]]
    }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 1e9}]
  set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : -1e9}]
  judge channels [expr {[llength $gaps] == 10 && $widest <= 12.0 && $narrowest >= 0.0}] [format "%d gaps between slices (spine column included), widest %.2f um, limit 12" [llength $gaps] $widest]
  # the spine's chains are the scan inputs that no slice takes
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match "scan_in*" [$bterm getName]]} {
      incr ports
    }
  }
  set slice_ports 0
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      if {[string match "scan_in*" [[$iterm getMTerm] getName]]} {
        incr slice_ports
      }
    }
  }
  set chains [expr {$ports - $slice_ports}]
}

# scan chains: from each scan_in port, search through buffers and inverters for the next scan input or the scan_out port
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_stop {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  return {}
}

if {$::env(CHECK_STITCHED)} {
  set longest 0
  set chained 0
  set broken {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    for {set step 0} {$step < 5000} {incr step} {
      lassign [next_stop $net] kind object
      if {$kind eq "flop"} {
        incr length
        set net [output_net $object]
      } elseif {$kind eq "port"} {
        set ended [$object getName]
        break
      } else {
        break
      }
    }
    if {$ended ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at '$ended' after $length flops"
    }
    set longest [expr {max($longest, $length)}]
    incr chained $length
  }
  judge chains [expr {[llength $broken] == 0}] "$chains chains traced; [join $broken {; }]"
  judge chain_length [expr {$longest <= 1000 && $longest > 0}] "longest chain $longest flops, limit 1000"
  judge chain_coverage [expr {$chained == $scan_flops && $scan_flops == $flops}] "$chained flops on chains, $scan_flops scan flops, $flops flops"
} else {
  judge scan_flops [expr {$flops > 0}] "$flops flops, $scan_flops scan flops (chains not stitched yet)"
}

puts "$checks checks, $failures failed"
if {$failures} {
  exit 1
}
exit 0
