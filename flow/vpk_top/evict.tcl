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

# Runs of one-input cells (buffers, inverters, delay cells) that repair or the placer leaves on one side of the
# spine column while every end of theirs lies on the other side or in the column cross the column twice for
# nothing, in the gaps whose crossings are the scarcest tracks of the top. On the layout of runs/top-eco-2.rst
# 52 such runs (194 cells) stood in the array's height; two of them drove the transport registers of the
# second row (slice_in_index[6], slice_in_value[17]) from the far side over wires that detailed routing took
# down the column to the next gap and back, about 200 um for 50, at 410 and 364 ps of slew at SS.
# mirror_crossing_runs moves each such run to the mirror place across the column; call it after
# evict_column_buffers and before detailed_placement.
proc box_cx {box} {expr {([$box xMin] + [$box xMax]) / 2}}
proc box_cy {box} {expr {([$box yMin] + [$box yMax]) / 2}}
proc mirror_crossing_runs {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left {}
  set right {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getBBox] xMax] < [box_cx $core]} {
        lappend left [$inst getBBox]
      } else {
        lappend right [$inst getBBox]
      }
    }
  }
  set column_left [tcl::mathfunc::max {*}[lmap box $left {$box xMax}]]
  set column_right [tcl::mathfunc::min {*}[lmap box $right {$box xMin}]]
  set array_bottom [tcl::mathfunc::min {*}[lmap box $left {$box yMin}]]
  set array_top [tcl::mathfunc::max {*}[lmap box $left {$box yMax}]]
  # a one-input cell: its signal input and output pins, or {} for any other cell
  proc ::one_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isFixed]} {
      return {}
    }
    set in {}
    set out {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend in $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend out $iterm
      }
    }
    if {[llength $in] != 1 || [llength $out] != 1} {
      return {}
    }
    return [list [lindex $in 0] [lindex $out 0]]
  }
  proc ::side_of {x column_left column_right} {
    expr {$x < $column_left ? "L" : ($x > $column_right ? "R" : "C")}
  }
  proc ::in_band {box bottom top column_left column_right side} {
    expr {[box_cy $box] >= $bottom && [box_cy $box] <= $top && [side_of [box_cx $box] $column_left $column_right] eq $side}
  }
  proc ::term_x {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return $x
      }
    }
    return [box_cx $box]
  }
  set done [dict create]
  set runs 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $done $inst]} {
      continue
    }
    set pins [one_input $inst]
    if {![llength $pins]} {
      continue
    }
    set box [$inst getBBox]
    if {[box_cy $box] < $array_bottom || [box_cy $box] > $array_top} {
      continue
    }
    set side [side_of [box_cx $box] $column_left $column_right]
    if {$side eq "C"} {
      continue
    }
    # grow the run backwards and forwards through nets of one load
    set run [list $inst]
    dict set done $inst 1
    set first $inst
    while {1} {
      set net [[lindex [one_input $first] 0] getNet]
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
      }
      if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]]} break
      set previous [$driver getInst]
      if {[dict exists $done $previous] || ![llength [one_input $previous]]} break
      if {![in_band [$previous getBBox] $array_bottom $array_top $column_left $column_right $side]} break
      set run [linsert $run 0 $previous]
      dict set done $previous 1
      set first $previous
    }
    set last $inst
    while {1} {
      set net [[lindex [one_input $last] 1] getNet]
      set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $sinks] != 1 || [llength [$net getBTerms]]} break
      set next [[lindex $sinks 0] getInst]
      if {[dict exists $done $next] || ![llength [one_input $next]]} break
      if {![in_band [$next getBBox] $array_bottom $array_top $column_left $column_right $side]} break
      lappend run $next
      dict set done $next 1
      set last $next
    }
    # the run's ends: the driver of its input, the loads of its output
    set ends {}
    set in_net [[lindex [one_input $first] 0] getNet]
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend ends [side_of [term_x $iterm] $column_left $column_right] }
    }
    foreach bterm [$in_net getBTerms] { lappend ends [side_of [box_cx [$bterm getBBox]] $column_left $column_right] }
    set out_net [[lindex [one_input $last] 1] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { lappend ends [side_of [term_x $iterm] $column_left $column_right] }
    }
    foreach bterm [$out_net getBTerms] { lappend ends [side_of [box_cx [$bterm getBBox]] $column_left $column_right] }
    set other [expr {$side eq "L" ? "R" : "L"}]
    if {$side in $ends || $other ni $ends} {
      continue
    }
    incr runs
    foreach cell $run {
      set cbox [$cell getBBox]
      set new_x [expr {$column_left + $column_right - [$cbox xMax]}]
      $cell setLocation $new_x [$cbox yMin]
      incr moved
    }
  }
  utl::info FLW 943 "runs across the spine column mirrored: $runs, $moved cells"
}
