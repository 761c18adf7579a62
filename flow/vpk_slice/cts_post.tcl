# Each SRAM gets a clock buffer of its own, beside the leaf buffer nearest to it,
# because a macro clock pin loads 25 fF and would slow every leaf under a shared
# tree net. The macros then clock about 40 ps after the registers' mean at SS,
# which their write paths need, and their 50 ps input hold is met with buffers.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# buffers only between the port and the net, never a gate or an inverter
proc upright_from_root {net root} {
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# leaf buffers of the ungated tree, by the registers they clock
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {[dict exists $leaves [$buffer getName]]} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  if {[string match BUF* [[$buffer getMaster] getName]] && [upright_from_root $input $root]} {
    dict set leaves [$buffer getName] [list {*}[$buffer getLocation] $input [$buffer getMaster]]
  }
}
if {![dict size $leaves]} {
  error "clock: no ungated leaf buffer found for the SRAM clock pins"
}

set macros {}
foreach pin $::sram_clock_pins {
  dict lappend macros [[lindex $pin 0] getInst] [lindex $pin 0]
}
set count 0
dict for {macro pins} $macros {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set nearest 1e12
  dict for {buffer place} $leaves {
    lassign $place bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [list $buffer {*}[lrange $place 2 3]]
    }
  }
  lassign $best leaf input master

  # the buffer stands 3 um out from the macro's pin edge
  set outline [$macro getBBox]
  set step [expr {3 * [$block getDefUnits]}]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set bx [expr {[$outline xMin] - $step}]
  } else {
    set bx [expr {[$outline xMax] + $step}]
  }
  set name sram_clock_$count
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "clock: [$macro getName] on $name, beside $leaf ([$master getName]) on [$input getName]"
  incr count
}
global_connect
set_dont_touch [get_cells sram_clock_*_buffer]
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# SRAM input paths must keep 40 ps of setup slack, so the repairs here and
# after global routing see 40 ps more setup uncertainty at the macros' clock
# pins. Sign-off reads the committed constraints, which do not carry it.
set sram_clocks [get_pins -of_objects [get_cells * -filter "ref_name =~ fake*"] -filter "is_clock"]
set_clock_uncertainty -setup 70 $sram_clocks

estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
