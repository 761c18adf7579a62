# read-back of the hand-off views: the abstracts in the layout tool, each netlist with its views in the timer

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# {name direction} of every port bit of a module in a netlist
proc netlist_ports {path module} {
  set file [open $path]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $module\\M" $line]
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  close $file
  if {!$inside || ![llength $ports]} {
    fail "$path holds no ports of module $module"
  }
  return $ports
}

# die of a DEF in um, from its header
proc def_die {path} {
  set file [open $path]
  set units ""
  set die ""
  while {[gets $file line] >= 0 && $die eq ""} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
    if {[info exists x1] && $units ne ""} {
      set die [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
    }
  }
  close $file
  if {$die eq ""} {
    fail "$path has no die area in its header"
  }
  return $die
}

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set summary [open $::env(VIEWS_SUMMARY) a]

if {$step eq "lef"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  set db [ord::get_db]
  foreach level {vpk_slice vpk_top} {
    read_lef $views/$level.lef
    set master [$db findMaster $level]
    if {$master eq "NULL"} {
      fail "$level.lef holds no macro $level"
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]

    # outline against the layout's die
    lassign [def_die $::env(VIEWS_DEF_$level)] x0 y0 x1 y1
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {abs($width - ($x1 - $x0)) > 0.001 || abs($height - ($y1 - $y0)) > 0.001} {
      fail "$level.lef is $width x $height um, the die [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um"
    }

    # signal pins against the netlist's ports, each with a shape
    set expected [netlist_ports $views/$level.v $level]
    set supplies {}
    set signals 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes 0
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr boxes
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
      if {!$boxes} {
        fail "$level.lef: pin $name has no shape"
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getSigType] [list $name $boxes [lsort -unique $layers]]
        continue
      }
      if {![dict exists $expected $name]} {
        fail "$level.lef: pin $name is not a port of the netlist"
      }
      set direction [string tolower [$mterm getIoType]]
      if {$direction ne [dict get $expected $name]} {
        fail "$level.lef: pin $name is [string tolower $direction], the netlist's port [dict get $expected $name]"
      }
      dict unset expected $name
      incr signals
    }
    if {[dict size $expected]} {
      fail "$level.lef lacks [dict size $expected] ports of the netlist, first [lindex [dict keys $expected] 0]"
    }

    # supply pins, the top's on its strap layers
    foreach type {POWER GROUND} {
      if {![dict exists $supplies $type]} {
        fail "$level.lef has no [string tolower $type] pin"
      }
      lassign [dict get $supplies $type] name boxes layers
      if {$level eq "vpk_top"} {
        foreach layer $::env(VIEWS_SUPPLY_LAYERS) {
          if {$layer ni $layers} {
            fail "$level.lef: $name has no shape on $layer"
          }
        }
      }
      lappend supply_notes "$name $boxes shapes on [join $layers {, }]"
    }
    if {![llength [$master getObstructions]]} {
      fail "$level.lef has no obstruction"
    }
    set note [format "views lef %s: %d signal pins match the netlist, %.3f x %.3f um equal to the die, %s, %d obstructions" \
      $level $signals $width $height [join $supply_notes "; "] [llength [$master getObstructions]]]
    unset supply_notes
    puts $note
    puts $summary $note
  }
  close $summary
  exit
}

# timing: one level in one mode at one corner
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
foreach name [list $level.v $level.spef ${level}_$mode.sdc] {
  if {![file readable $views/$name]} {
    fail "$level $mode $corner: $views/$name cannot be read"
  }
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $views/$level.v
link_design $level

# every instance linked to a library cell
set instances 0
set unlinked {}
foreach cell [get_cells *] {
  incr instances
  if {![llength [get_lib_cells -quiet -of_objects $cell]]} {
    lappend unlinked [get_full_name $cell]
  }
}
if {!$instances || [llength $unlinked]} {
  fail "$level $mode $corner: $instances instances, [llength $unlinked] without a library cell, first [lindex $unlinked 0]"
}

# Drivers without loads (unused adder carries) get no parasitics; any other unannotated driver
# means that the netlist and the SPEF do not match.
read_spef $views/$level.spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "$level $mode $corner: [llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

read_sdc $views/${level}_$mode.sdc

with_output_to_variable text {check_setup -unconstrained_endpoints}
set unconstrained 0
if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained] && [string match *unconstrained* $text]} {
  fail "$level $mode $corner: unread report of unconstrained endpoints: [string trim $text]"
}
if {$unconstrained > 0} {
  with_output_to_variable ends {report_checks -unconstrained -path_delay max -format end -group_path_count 5}
  fail "$level $mode $corner: $unconstrained unconstrained endpoints\n$ends"
}

foreach side {max min} {
  with_output_to_variable text "report_worst_slack -$side -digits 1"
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> worst($side)]} {
    fail "$level $mode $corner: no $side slack in '[string trim $text]'"
  }
}
with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 1 -digits 1}
if {![regexp {\((?:MET|VIOLATED)\)} $text]} {
  fail "$level $mode $corner: report_checks found no path: [string trim $text]"
}

set note [format "views timing %-9s %-5s %s: %d instances linked, parasitics on every loaded driver, no unconstrained endpoint, setup %.1f ps, hold %.1f ps" \
  $level $mode $corner $instances $worst(max) $worst(min)]
puts $note
puts $summary $note
close $summary
