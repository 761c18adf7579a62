# every port on the west edge, which faces the spine in the R0 column

proc bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  lsort -dictionary $names
}

# south to north: update channel next to the queue, then status, test and write-back
set order {}
foreach pattern {in_valid in_flush in_index* in_value* in_credit sts_retire sts_error sts_flush_done
                 rst_n scan_en mbist_mode mbist_valid mbist_tag mbist_write mbist_addr* mbist_data
                 mbist_clear mbist_fail* wb_credit wb_valid wb_mask* wb_addr* wb_data*} {
  lappend order {*}[bits $pattern]
}

# the clock enters at the middle of the edge
set order [linsert $order [expr {[llength $order] / 2}] clk]

# one scan pair in each eighth of the edge, so each chain starts and ends beside its band
set chains [llength [bits scan_in*]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {($chain * [llength $order] + [llength $order] / 2) / $chains}]
  set order [linsert $order $at scan_in\[$chain\] scan_out\[$chain\]]
}

# spread the pins evenly over the M4 tracks of the core's height
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDefUnits]
set low [expr {[$core yMin] / double($micron) + 0.5}]
set high [expr {[$core yMax] / double($micron) - 0.5}]
set pitch 0.048
set first [expr {int(ceil(($low - 0.012) / $pitch))}]
set tracks [expr {int(floor(($high - 0.012) / $pitch)) - $first}]
set count [llength $order]
if {[llength [get_ports *]] != $count} {
  error "pins: [llength [get_ports *]] ports, but $count in the order"
}

set index 0
foreach name $order {
  set track [expr {$first + ($index * $tracks) / ($count - 1)}]
  set y [format %.3f [expr {0.012 + $track * $pitch}]]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.3 0.024} -force_to_die_boundary
  incr index
}
puts "pins: $count on M4 of the west edge, every [format %.3f [expr {$tracks * $pitch / ($count - 1)}]] um"
