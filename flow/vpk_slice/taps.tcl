# taps within the kit's 30 um well distance, rows cut around the macro halos
set halo 2.0
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# A row that is too short for a tap (under 14 um beside a macro) is removed,
# since a cell placed there would be out of reach of every tap.
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "taps: row [$row getName] ([expr {[$box dx] / 1000.0}] um) has no tap and is removed"
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "taps: [llength [$block getRows]] rows kept, $removed removed"
