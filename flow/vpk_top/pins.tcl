# request and response pins on the middle half of the north edge, the rest on the south edge
# neighbouring pins alternate between M5 and M7, so each layer gets twice the pitch
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc bus_width {name} {
  return [llength [get_ports "$name\[*\]"]]
}

proc spread {pins left right y} {
  set count [llength $pins]
  set step [expr {($right - $left) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set x [expr {$left + ($index + 0.5) * $step}]
    place_pin -pin_name [lindex $pins $index] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# lanes in order, each with its valid, index and value bits; control and response between lanes 7 and 8
set lanes [bus_width req_lane_valid]
set index_width [expr {[bus_width req_lane_index] / $lanes}]
set value_width [expr {[bus_width req_lane_value] / $lanes}]
set north {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend north req_valid req_config req_ready rsp_valid rsp_ready rsp_error {*}[bus rsp_data [bus_width rsp_data]]
  }
  lappend north "req_lane_valid\[$lane\]"
  for {set bit 0} {$bit < $index_width} {incr bit} {
    lappend north "req_lane_index\[[expr {$lane * $index_width + $bit}]\]"
  }
  for {set bit 0} {$bit < $value_width} {incr bit} {
    lappend north "req_lane_value\[[expr {$lane * $value_width + $bit}]\]"
  }
}
spread $north [expr {0.25 * $die_width}] [expr {0.75 * $die_width}] $die_height

# south: the write channel on both sides, and between its halves the scan ports, with clock and reset in the
# middle; the scan ports of each column of slices sit beside the spine column, which their wires climb
set chains [bus_width scan_in]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpk_slice"} {
    lappend slices $inst
  }
}
set slice_chains 0
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
  if {[string match "scan_in*" [$mterm getName]]} {
    incr slice_chains
  }
}
set spine_chains [expr {$chains - [llength $slices] * $slice_chains}]
set west {}
set east {}
for {set chain 0} {$chain < $spine_chains} {incr chain} {
  if {$chain < $spine_chains / 2} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
for {set slice 0} {$slice < [llength $slices]} {incr slice} {
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set bit [expr {$spine_chains + $slice * $slice_chains + $chain}]
    if {$slice % 2 == 0} {
      lappend west "scan_in\[$bit\]" "scan_out\[$bit\]"
    } else {
      lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
}
lappend west scan_en
set write [concat l2_valid l2_ready [bus l2_mask [bus_width l2_mask]] [bus l2_addr [bus_width l2_addr]] [bus l2_data [bus_width l2_data]]]
set half [expr {[llength $write] / 2}]
set south [concat [lrange $write 0 [expr {$half - 1}]] $west clk rst_n $east [lrange $write $half end]]
spread $south [expr {0.02 * $die_width}] [expr {0.98 * $die_width}] 0.0
