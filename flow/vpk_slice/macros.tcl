# data macros in two stacks at the east edge, pin edges facing across the datapath channel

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
set data_height [expr {[$data_master getHeight] / $micron}]
set channel 22.0

# the outer stack is flush with the core's east edge, so that no short rows are left behind it
set outer_x [expr {floor(($core_right - $data_width) / $site) * $site}]
set inner_x [expr {round(($outer_x - $channel - $data_width) / $site) * $site}]

# words 0 and 1 in the inner stack (pins east), words 2 and 3 in the outer stack (pins west)
set places [list \
  [list $inner_x $core_bottom MY] \
  [list $inner_x [expr {$core_bottom + $data_height}] MY] \
  [list $outer_x $core_bottom R0] \
  [list $outer_x [expr {$core_bottom + $data_height}] R0]]
foreach inst $data place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "macros: [$inst getName] at $x $y $orientation"
}

# tag macro on the south edge beside the inner stack, pins west towards the queue and hit logic
# It stands 1 um off the inner stack, inside both halos, so no row too short for a tap remains between them.
set tag_inst [lindex $tag 0]
set tag_width [expr {[[$tag_inst getMaster] getWidth] / $micron}]
set tag_x [expr {round(($inner_x - 1.0 - $tag_width) / $site) * $site}]
place_macro -macro_name [$tag_inst getName] -location [list $tag_x $core_bottom] -orientation R0
puts "macros: [$tag_inst getName] at $tag_x $core_bottom R0"
