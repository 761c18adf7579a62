# fences for the registers whose place the floorplan fixes: the accept registers under the request pins, the
# configuration and memory-test registers above the spine column, the foot's copy of the window base beside its
# adder, and the transport and merge registers of each row in the column beside that row
# The select stage is left to the placer: each slice's choice and multiplexer serve slots across the whole
# head band, and fenced above the column they left the choices' fan-out 460 ps of buffers (run top-dispatch-1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set left {}
set right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vpk_slice"} {
    continue
  }
  if {[[$inst getBBox] xMax] < [$core xCenter]} {
    lappend left [$inst getBBox]
  } else {
    lappend right [$inst getBBox]
  }
}
set rows [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $left]
set column_left [expr {[[lindex $left 0] xMax] + $halo}]
set column_right [expr {[[lindex $right 0] xMin] - $halo}]
set head_bottom [expr {[[lindex $rows 0] yMax] + $halo}]
set gap [expr {[[lindex $rows 0] yMin] - [[lindex $rows 1] yMax]}]

proc fence {block name args} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $args {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

set fences {}
set middle [$core xCenter]
set accept_bottom [expr {[$core yMax] - round($::env(ACCEPT_DEPTH) * $dbu)}]
dict set fences {^u_accept\.} [fence $block accept [list [expr {[$die xMin] + [$die dx] / 4}] $accept_bottom \
  [expr {[$die xMin] + 3 * [$die dx] / 4}] [$core yMax]]]
lassign $::env(HEAD_CONTROL_FENCE) width height
set control_bottom [expr {[[lindex $rows 0] yMax] + $gap}]
set control_top [expr {$control_bottom + round($height * $dbu)}]
dict set fences {^u_foot\.base} [fence $block window_base [list [expr {$middle - round($::env(SPINE_COLUMN) * $dbu)}] \
  [$core yMin] [expr {$middle + round($::env(SPINE_COLUMN) * $dbu)}] \
  [expr {[[lindex $rows end] yMin] - $halo - round($::env(ROW_TRANSPORT_DEPTH) * $dbu)}]]]
dict set fences {^u_(config|mbist)\.} [fence $block head_control [list [expr {$middle - round($width * $dbu / 2)}] \
  $control_bottom [expr {$middle + round($width * $dbu / 2)}] $control_top]]
# A row's merge stage stands in the column beside its slices, where the write-back pins of the two
# slices meet the bus bit by bit, since the two columns mirror each other. Its transport and status
# registers stand in the gap below the row (the last row's in the foot band), beside the update pins at
# the slices' south ends; the updates for the rows below can then come down over the slices on M7 and
# turn into the gaps, and leave the column to the bus. With every register of the row in the column, or
# every one in the gaps, global routing overflowed along the column.
set reach [expr {[[lindex $left 0] xMax] - [[lindex $left 0] xMin]}]
set foot_top [expr {[[lindex $rows end] yMin] - $halo}]
set transport_depth [expr {round($::env(ROW_TRANSPORT_DEPTH) * $dbu)}]
# The transport registers keep this far from the column, so that the updates from the head band come
# down over the slices on M7 rather than in the column.
set transport_offset [expr {round($::env(ROW_TRANSPORT_OFFSET) * $dbu)}]
for {set row 0} {$row < [llength $rows]} {incr row} {
  set box [lindex $rows $row]
  if {$row < [llength $rows] - 1} {
    set bottom [expr {[$box yMin] - $gap / 2}]
    set top [$box yMin]
  } else {
    set bottom [expr {$foot_top - $transport_depth}]
    set top $foot_top
  }
  set below [list [list [expr {$column_left - $reach}] $bottom [expr {$column_left - $transport_offset}] $top] \
    [list [expr {$column_right + $transport_offset}] $bottom [expr {$column_right + $reach}] $top]]
  set prefix "^gen_row\\\\?\\\[$row\\\\?\\\]\\.u_row\\."
  dict set fences "${prefix}(slice_in_|slice_mbist_|slice_rst_n|credit_return|retire|flush_done|error|mbist_fail|reset_n)" \
    [fence $block row_transport_$row {*}$below]
  # Beside a 56 um row the column holds about 500 um2 of merge stage at 93% (row 2's, 677 um2, did not
  # fit), so the fence also takes the strip beside the column across the gap above the row (for the first
  # row, the foot of the head band), where the slices' write-back pins end. In half the gap's height the
  # strips packed the gaps' crossings of the column, and detailed routing stopped at 12,328 violations
  # there. Others are kept out of the fence while it holds, as the blockages below keep them out of the
  # rest of the gaps.
  set strip [list [expr {$column_left - $transport_offset}] [$box yMax] [expr {$column_right + $transport_offset}] \
    [expr {[$box yMax] + $gap}]]
  set group [fence $block spine_row_$row [list $column_left [$box yMin] $column_right [$box yMax]] $strip]
  [$group getRegion] setRegionType EXCLUSIVE
  dict set fences $prefix $group
}

# registers and clock gates keep their module's name, so they are the members
set counts {}
foreach inst [$block getInsts] {
  dict for {pattern group} $fences {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      dict incr counts [$group getName]
      break
    }
  }
}

# in the column and under the pins, the cells that load a member's D pin (enable and select muxes) follow
# it, up to eight levels deep, where they drive nothing outside the fence; otherwise the placer can leave a
# row's hold muxes far from their registers (at two levels, with the gaps closed, the third level of the
# merge multiplexers went to the foot band)
proc fenced_driver {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
      return NULL
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
        return NULL
      }
    }
    return $inst
  }
  return NULL
}
foreach level {1 2 3 4 5 6 7 8} {
  foreach group [$block getGroups] {
    if {![regexp {^(spine_row_\d+|row_transport_\d+|accept)$} [$group getName]]} {
      continue
    }
    foreach member [$group getInsts] {
      foreach iterm [$member getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set driver [fenced_driver $iterm $group]
        if {$driver ne "NULL"} {
          $group addInst $driver
          dict incr counts [$group getName]
        }
      }
    }
  }
}
# and the cells that a member drives alone (the inverters between a transport or merge register and a
# slice pin or the next row) follow it, where every load of theirs is a member or a slice pin; with the gaps
# closed they had no place in the fence and were legalized into the column
proc fenced_load {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {![$load isInputSignal] || [$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set alone 1
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach far [[$out getNet] getITerms] {
        if {[$far getInst] eq $inst} {
          continue
        }
        if {![[[$far getInst] getMaster] isBlock] && [[$far getInst] getGroup] ne $group} {
          set alone 0
        }
      }
      if {[llength [[$out getNet] getBTerms]]} {
        set alone 0
      }
    }
    if {$alone} {
      lappend found $inst
    }
  }
  return $found
}
foreach level {1 2} {
  foreach group [$block getGroups] {
    if {![regexp {^(spine_row_\d+|row_transport_\d+)$} [$group getName]]} {
      continue
    }
    foreach member [$group getInsts] {
      foreach iterm [$member getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load [fenced_load $iterm $group] {
          if {[$load getGroup] eq "NULL"} {
            $group addInst $load
            dict incr counts [$group getName]
          }
        }
      }
    }
  }
}
utl::info FLW 920 "fenced cells: $counts"

# The rest of the gaps and of the spine column is closed to the global placer: with it open, the density
# spreading pushed the head's select and configuration logic (about 2,000 cells) and 470 dispatch registers
# down the column into the first gaps, and every one of their nets then ran along the column
# (runs/top-route-3.rst). These blockages hold during global placement only; the global placement hook
# removes them with the fences, so that repair buffers may use the gaps.
set array_left [[lindex $left 0] xMin]
set array_right [[lindex $right 0] xMax]
set closed 0
for {set row 0} {$row < [llength $rows] - 1} {incr row} {
  set upper [lindex $rows $row]
  set gap_bottom [[lindex $rows [expr {$row + 1}]] yMax]
  set fence_bottom [expr {[$upper yMin] - $gap / 2}]
  # the lower half of the gap, across the array but for the merge strip beside the column
  odb::dbBlockage_create $block $array_left $gap_bottom [expr {$column_left - $transport_offset}] $fence_bottom
  odb::dbBlockage_create $block [expr {$column_right + $transport_offset}] $gap_bottom $array_right $fence_bottom
  incr closed 2
}
# the column between the last row and the foot band
odb::dbBlockage_create $block $column_left $foot_top $column_right [[lindex $rows end] yMin]
incr closed
utl::info FLW 921 "gaps and column closed to global placement: $closed blockages"

# the strips beside the slice columns are kept from the placer, so that head logic does not spill into them
# far from the rest of its stage; the blockages are soft, since taps stand there and buffers on long wires
# may need them
set array_bottom [[lindex $rows end] yMin]
set array_top [[lindex $rows 0] yMax]
[odb::dbBlockage_create $block [$core xMin] $array_bottom [[lindex $left 0] xMin] $array_top] setSoft
[odb::dbBlockage_create $block [[lindex $right 0] xMax] $array_bottom [$core xMax] $array_top] setSoft

