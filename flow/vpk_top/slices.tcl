# four rows of two slices; the left column is mirrored so that every slice faces the spine column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpk_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 901 "expected 8 vpk_slice instances, found [llength $slices]"
}

set master [[lindex $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [expr {(([$master getHeight] + $row - 1) / $row) * $row}]
set head [expr {round($::env(HEAD_BAND) / 0.27) * $row}]
set gap [expr {int(floor($::env(ROW_GAP) / 0.27 + 1e-6)) * $row}]
set column [expr {int(floor($::env(SPINE_COLUMN) / 0.054 + 1e-6)) * $site}]

# the slice columns stand on either side of the spine column, in the middle of the core
set left_x [expr {[$core xMin] + (([$core dx] - 2 * $slice_width - $column) / 2 / $site) * $site}]

# slice s sits in row s/2 from the north, even slices on the left
foreach inst $slices {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    utl::error FLW 902 "no slice number in [$inst getName]"
  }
  set row_index [expr {$number / 2}]
  set y [expr {[$core yMax] - $head - ($row_index + 1) * $slice_height - $row_index * $gap}]
  if {$number % 2 == 0} {
    set x $left_x
    set orient MY
  } else {
    set x [expr {$left_x + $slice_width + $column}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient
  $inst setPlacementStatus FIRM
}
