# data macros in one row at the east edge, as two facing pairs (words 0 and 1, words 2 and 3)
# with a datapath channel between each pair's pin edges

set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set site 0.054

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set data [macros_of $block fakeregfile_128x64]
set tag [macros_of $block fakeram7_64x28]
if {[llength $data] != 4 || [llength $tag] != 1} {
  error "macros: expected 4 data macros and 1 tag macro, found [llength $data] and [llength $tag]"
}
set data_master [[lindex $data 0] getMaster]
set data_width [expr {[$data_master getWidth] / $micron}]
set channel 11.0

# west to east: word 0 (pins east), channel, word 1 (pins west), word 2 (pins east), channel,
# word 3 (pins west) flush with the core's east edge, so no short rows are left behind it.
# Every macro stands at a site count of 2 modulo 8 in R0 and of 3 modulo 8 mirrored, offsets of its pin
# edge to the M3 and M5 tracks that were seen to route clean; at three other offsets the router left 300
# to 450 spacing and short violations along the pin edge.
proc site_floor {x site mirrored} {
  set count [expr {int(floor($x / $site + 1e-6))}]
  set residue [expr {$mirrored ? 3 : 2}]
  set count [expr {$count - ($count - $residue) % 8}]
  return [format %.3f [expr {$count * $site}]]
}
set word3_x [site_floor [expr {$core_right - $data_width}] $site 0]
set word2_x [site_floor [expr {$word3_x - $channel - $data_width}] $site 1]
set word1_x [site_floor [expr {$word2_x - $data_width}] $site 0]
set word0_x [site_floor [expr {$word1_x - $channel - $data_width}] $site 1]
set places [list \
  [list $word0_x $core_bottom MY] \
  [list $word1_x $core_bottom R0] \
  [list $word2_x $core_bottom MY] \
  [list $word3_x $core_bottom R0]]
foreach inst $data place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "macros: [$inst getName] at $x $y $orientation"
}

# tag macro on the south edge west of the row, pins west towards the queue and hit logic
# It stands 1 um off word 0, inside both halos, so no row too short for a tap remains between them.
set tag_inst [lindex $tag 0]
set tag_width [expr {[[$tag_inst getMaster] getWidth] / $micron}]
set tag_x [expr {round(($word0_x - 1.0 - $tag_width) / $site) * $site}]
set tag_x [format %.3f $tag_x]
place_macro -macro_name [$tag_inst getName] -location [list $tag_x $core_bottom] -orientation R0
puts "macros: [$tag_inst getName] at $tag_x $core_bottom R0"
