# flat timing of the top with the slice netlist in every instance

proc figure {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+\.?[0-9]*)\s*$} [string trim $text] -> value]} {
    error "no figure in the report of '$command': [string trim $text]"
  }
  return $value
}

# parasitics of one level from its database: extracted once routed, else estimated from the placement
if {[info exists ::env(FLAT_DB)]} {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLAT_DB)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLAT_RULES)
    write_spef $::env(FLAT_SPEF)
  } else {
    puts "[file tail $::env(FLAT_DB)] has no routes: the parasitics are estimated from the placement"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  write_verilog $::env(FLAT_NETLIST)
  exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name $::env($name) cannot be read"
  }
}

# both levels as one hierarchy
define_corners $corner
foreach lib $::env(FLAT_LIBS_$corner) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design vpk_top
set slices [get_cells -filter "ref_name == vpk_slice" *]
if {![llength $slices]} {
  error "the top netlist holds no vpk_slice"
}

# parasitics, the slice's file once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Drivers without loads (unused adder carries) get no parasitics; any other unannotated driver
# means that a netlist and its SPEF do not match.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

# constraints behind both built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)/vpk_top_$mode.sdc
set_propagated_clock [all_clocks]

# The top's port budgets count from the mean clock arrival at the top's own registers, as the top's sign-off
# takes it with the slices as macros. Read flat, the constraints' mean also counts the slices' registers, which
# lie behind the slices' own port registers; so the port delays are set again here against the top register
# nearest the top's own mean (midway between early and late, at this corner).
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set inside [lmap slice $slices {get_full_name $slice}]
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $inside} {
    continue
  }
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
    continue
  }
  set time [midway $pin]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    error "the top register [get_full_name $pin] has no clock arrival"
  }
  dict set arrivals [get_full_name $pin] $time
}
if {![dict size $arrivals]} {
  error "no top register has a clock"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set reference ""
dict for {name time} $arrivals {
  if {$reference eq "" || abs($time - $mean) < $nearest} {
    set reference $name
    set nearest [expr {abs($time - $mean)}]
  }
}
set written $::env(FLAT_REPORT)_${mode}_${corner}_read.sdc
write_sdc $written
set file [open $written]
set delays {}
set former {}
while {[gets $file line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> - pin]} {
    lappend former $pin
    regsub { -add_delay} $line {} line
    lappend delays [regsub {(-reference_pin \[get_pins \{)[^\}]+(\}\])} $line "\\1$reference\\2"]
  }
}
close $file
set former [lsort -unique $former]
if {![llength $delays]} {
  error "no port delay counts from a reference register in $written"
}
foreach line $delays {
  eval $line
}
write_sdc $written
set file [open $written]
set text [read $file]
close $file
foreach pin $former {
  if {$pin ne $reference && [string first "\{$pin\}" $text] >= 0} {
    error "the port delays still count from $pin"
  }
}
set reference_note "port delays: [llength $delays] commands against $reference, [format %.1f $nearest] ps from the top registers' mean of [format %.1f $mean] ps ([dict size $arrivals] registers), in place of [join $former {, }]"
puts $reference_note

if {$corner eq "slow"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
set wns [figure "report_worst_slack -$side -digits 1"]
set tns [figure "report_tns -$side -digits 1"]

# worst path that crosses a slice boundary, either way
set boundary [get_pins -of_objects $slices -filter "name != clk"]
with_output_to_variable crossing {report_checks -path_delay $side -through $boundary -format end -digits 1}
set endpoint {^(\S+) \([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+)}
if {![regexp -line $endpoint $crossing -> - crossing_slack]} {
  error "no path crosses a slice boundary: $crossing"
}
with_output_to_variable ends {report_checks -path_delay $side -format end -group_path_count 1 -digits 1}
if {![regexp -line $endpoint $ends -> worst_end]} {
  error "no worst endpoint in: $ends"
}

set report [open $::env(FLAT_REPORT)_${mode}_$corner.rpt w]
puts $report "$mode $corner $check: [llength $slices] slices, WNS $wns ps, TNS $tns ps"
puts $report $reference_note
with_output_to_variable text {report_checks -path_delay $side -format end -group_path_count 20 -digits 1}
puts $report $text
with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1}
puts $report $text
puts $report "worst path across a slice boundary"
with_output_to_variable text {report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 1}
puts $report $text
close $report

set summary [open $::env(FLAT_SUMMARY) a]
puts $summary [format "%-5s %-4s %-5s wns_ps %8.1f tns_ps %10.1f boundary_wns_ps %8.1f worst %s" \
  $mode $corner $check $wns $tns $crossing_slack $worst_end]
close $summary
