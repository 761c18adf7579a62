# Buffers that repair leaves in the spine column, on nets with no pin in the column near them, go to
# the nearest free band beside it (a gap between rows, the head or the foot band). In the column they
# tie a net from the head to a lower row to the column's few vertical tracks; outside it the router can
# take the net over the slices on M7. In the runs of runs/top-route-3.rst such buffers made most of the
# nets that crossed a row's stretch of the column. Call evict_column_buffers before detailed_placement.

proc evict_column_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left {}
  set right {}
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getBBox] xMax] < [$core xCenter]} {
        lappend left [$inst getBBox]
      } else {
        lappend right [$inst getBBox]
      }
    }
  }
  set column_left [tcl::mathfunc::max {*}[lmap box $left {$box xMax}]]
  set column_right [tcl::mathfunc::min {*}[lmap box $right {$box xMin}]]
  set rows [lsort -integer -decreasing -unique [lmap box $left {$box yMin}]]
  set height [expr {[[lindex $left 0] yMax] - [[lindex $left 0] yMin]}]
  set array_top [expr {[lindex $rows 0] + $height}]
  set array_bottom [lindex $rows end]
  # free bands beside the column: the head's lower edge, the middle of each gap and the foot's upper edge
  set margin [expr {round(2.0 * $dbu)}]
  set bands [list [expr {$array_top + $margin}] [expr {$array_bottom - $margin}]]
  foreach top [lrange $rows 0 end-1] bottom_row [lrange $rows 1 end] {
    lappend bands [expr {($top + $bottom_row + $height) / 2}]
  }
  # beyond the merge fences' strips, which take the gaps up to the transport offset beside the column
  set offset [expr {round(($::env(ROW_TRANSPORT_OFFSET) + 4.0) * $dbu)}]
  # an end within this of the column's edges and this far along it keeps a buffer in the column
  set edge [expr {round(1.0 * $dbu)}]
  set near $height
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x < $column_left || $x > $column_right || $y < $array_bottom || $y > $array_top} {
      continue
    }
    # the net's far ends, through chains of buffers in both directions; the buffer stays where one of them
    # lies in the column within a row's height of it (a register of the column, a slice pin on its edge)
    set far 1
    set sum_x 0
    set count 0
    set seen [dict create $inst 1]
    set queue [list $inst]
    set ends {}
    while {$far && [llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]} {
          set far 0
          break
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend ends [list [$box xCenter] [$box yCenter]]
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $seen $other_inst]} {
            continue
          }
          dict set seen $other_inst 1
          set other_master [$other_inst getMaster]
          if {[$other_master isBlock]} {
            lassign [$other getAvgXY] found other_x other_y
            if {!$found} {
              set far 0
              break
            }
            lappend ends [list $other_x $other_y]
            continue
          }
          if {[regexp {^(BUF|HB)} [$other_master getName]]} {
            lappend queue $other_inst
            continue
          }
          set other_box [$other_inst getBBox]
          lappend ends [list [$other_box xCenter] [$other_box yCenter]]
        }
        if {!$far} {
          break
        }
      }
    }
    foreach end $ends {
      lassign $end end_x end_y
      if {$end_x >= $column_left - $edge && $end_x <= $column_right + $edge && abs($end_y - $y) <= $near} {
        set far 0
        break
      }
      incr sum_x $end_x
      incr count
    }
    if {!$far || $count == 0} {
      continue
    }
    set band [lindex [lsort -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] $bands] 0]
    if {$sum_x / $count < ($column_left + $column_right) / 2} {
      set new_x [expr {$column_left - $offset - [$master getWidth]}]
    } else {
      set new_x [expr {$column_right + $offset}]
    }
    $inst setLocation $new_x $band
    incr moved
  }
  utl::info FLW 940 "buffers moved out of the spine column: $moved"
}
