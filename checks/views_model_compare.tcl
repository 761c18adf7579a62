# slack at every port of one level, from its timing model or from flat timing of its netlists, at one corner and mode

set level $::env(COMPARE_LEVEL)
set side $::env(COMPARE_SIDE)
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

# the model stands as the one instance of a wrapper with the same ports
if {$side eq "model"} {
  set netlist [lindex $::env(COMPARE_NETLISTS) 0]
  set file [open $netlist]
  set names {}
  set declarations {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $level\\M" $line]
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations " $direction $range$name;"
    }
  }
  close $file
  if {![llength $declarations]} {
    error "no ports of $level in $netlist"
  }
  set wrapper $::env(COMPARE_OUT)_wrapper.v
  set file [open $wrapper w]
  puts $file "module [set level]_chip ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file " $level u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design [set level]_chip
} else {
  foreach netlist $::env(COMPARE_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  read_spef $::env(COMPARE_SPEF)
  if {[info exists ::env(COMPARE_CHILD)]} {
    set children [get_cells -filter "ref_name == $::env(COMPARE_CHILD)" *]
    if {[llength $children] != $::env(COMPARE_CHILD_COUNT)} {
      error "$level holds [llength $children] instances of $::env(COMPARE_CHILD), not $::env(COMPARE_CHILD_COUNT)"
    }
    foreach child $children {
      read_spef -path [get_full_name $child] $::env(COMPARE_CHILD_SPEF)
    }
  }
}

# The mode's constraints without port delays and multicycle paths, which a model cannot hold: every port
# is timed from the clock pin's edge, with the setup check on the next edge and hold on the same one.
# Both sides get the same port driver, so that every input pin, the clock included, is driven by a cell as
# in the chip.
foreach command {set_multicycle_path set_input_delay set_output_delay} {
  rename $command compare_$command
  proc $command {args} {}
}
read_sdc $::env(COMPARE_SDC)
foreach command {set_multicycle_path set_input_delay set_output_delay} {
  rename $command {}
  rename compare_$command $command
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell $::env(COMPARE_DRIVER) -pin Y [all_inputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_propagated_clock [all_clocks]

# one line a port: its direction, the period and both slacks; a check that case analysis takes away is untimed
set period [get_property [get_clocks clk] period]
set out [open $::env(COMPARE_OUT).txt w]
set timed 0
foreach port [concat $inputs $outputs] {
  set slacks {}
  foreach slack [list [get_property $port slack_max] [get_property $port slack_min]] {
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks [format %.2f $slack]
    } else {
      lappend slacks untimed
    }
  }
  puts $out [format "%s %s %.2f %s" [get_full_name $port] [get_property $port direction] $period [join $slacks]]
  if {"untimed" ni $slacks} {
    incr timed
  }
}
close $out
puts "compare: $level $side $::env(COMPARE_CORNER) $::env(COMPARE_MODE), $timed of [llength [concat $inputs $outputs]] ports timed"
