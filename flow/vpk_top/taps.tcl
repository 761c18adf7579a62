tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# tapcell leaves the short rows of the spine column empty, so each gets one tap in its middle
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      lassign $span left right
      if {$left >= [$box xMin] && $right <= [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set site [$row getSpacing]
  set x [expr {[$box xMin] + (([$box dx] - [$tap_master getWidth]) / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $tap_master "TAP_COLUMN_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
utl::info FLW 910 "$added taps added in short rows"
