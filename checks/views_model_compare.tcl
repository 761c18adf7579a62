# slack at every port of the top at one corner, from its timing model or from flat timing of both levels

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

# the model stands as the one instance of a wrapper with the same ports
if {$side eq "model"} {
  set file [open $::env(COMPARE_TOP_NETLIST)]
  set names {}
  set declarations {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp {^module vpk_top\M} $line]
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
    error "no ports of vpk_top in $::env(COMPARE_TOP_NETLIST)"
  }
  set wrapper $::env(COMPARE_OUT)_wrapper.v
  set file [open $wrapper w]
  puts $file "module vpk_chip ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file " vpk_top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design vpk_chip
} else {
  read_verilog $::env(COMPARE_TOP_NETLIST)
  read_verilog $::env(COMPARE_SLICE_NETLIST)
  link_design vpk_top
  read_spef $::env(COMPARE_TOP_SPEF)
  set slices [get_cells -filter "ref_name == vpk_slice" *]
  if {[llength $slices] != 8} {
    error "the top netlist holds [llength $slices] slices"
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(COMPARE_SLICE_SPEF)
  }
}

# The model's own constraints, without the port drivers and multicycle paths that it leaves out, and
# with every port delay at 0 from the clock pin's edge. The derates stay on both sides: the model's
# delay arcs carry none, and without the derate its outputs read some 5% of their delay early.
foreach command {set_driving_cell set_multicycle_path set_input_delay set_output_delay} {
  rename $command compare_$command
  proc $command {args} {}
}
read_sdc $::env(COMPARE_SDC)
foreach command {set_driving_cell set_multicycle_path set_input_delay set_output_delay} {
  rename $command {}
  rename compare_$command $command
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_propagated_clock [all_clocks]

set out [open $::env(COMPARE_OUT).txt w]
set ports 0
foreach port [concat $inputs $outputs] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "[get_full_name $port] has no timed path ($side, $corner: setup $setup, hold $hold)"
  }
  # an input's latest arrival and the time it must hold until, an output's latest and earliest arrival
  if {[get_property $port direction] eq "input"} {
    set late $setup
    set early [expr {-$hold}]
  } else {
    set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
  }
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" [get_full_name $port] [get_property $port direction] $setup $hold $late $early]
  incr ports
}
close $out
puts "compare: $side $corner, $ports ports"
