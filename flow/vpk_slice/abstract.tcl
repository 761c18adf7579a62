# the slice's abstract and its timing view of one corner, for the top
foreach lib $::env(LAYOUT_LIBS_$::env(LAYOUT_CORNER)) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# a routed slice is timed through its built tree on extracted wires
if {[info exists ::env(LAYOUT_EXTRACT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(LAYOUT_EXTRACT)]} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(LAYOUT_EXTRACT)
} else {
  estimate_parasitics -placement
}

# The model writer drives each input pin with an ideal edge, which the pin's wire then slows by its whole RC,
# where the cell that drives the pin in the chip slows it far less. Against the netlist so driven, the clock
# came 2.1 ps late at SS and the early arcs were optimistic, so the early side takes the wire of every input
# pin as a lumped load instead, which can only be early.
set lines [list "*SPEF \"ieee 1481-1999\"" "*DESIGN \"[current_design]\"" "*DIVIDER /" "*DELIMITER :" \
  "*BUS_DELIMITER \[\]" "*T_UNIT 1 NS" "*C_UNIT 1 FF" "*R_UNIT 1 OHM" "*L_UNIT 1 HENRY" "*PORTS"]
foreach port [all_inputs] {
  lappend lines "[get_full_name $port] I"
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  with_output_to_variable report {report_net -digits 4 [get_full_name $net]}
  if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
    error "no wire capacitance reported for $name"
  }
  set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    format %s:%s [regsub -all {[^A-Za-z0-9_]} [get_full_name [get_cells -of_objects $pin]] {\\&}] [get_property $pin lib_pin_name]
  }]
  lappend lines "*D_NET $name $wire" "*CONN" "*P $name I" {*}[lmap load $loads {string cat "*I " $load " I"}] \
    "*CAP" "1 $name $wire" "*RES"
  set index 0
  foreach load $loads {
    lappend lines "[incr index] $name $load 0"
  }
  lappend lines "*END"
}
set early_spef $::env(LAYOUT_OUT)_$::env(LAYOUT_CORNER)_early.spef
set file [open $early_spef w]
puts $file [join $lines \n]
close $file
read_spef -min $early_spef

write_timing_model -library_name vpk_slice_$::env(LAYOUT_CORNER) $::env(LAYOUT_OUT)_$::env(LAYOUT_CORNER).lib
if {$::env(LAYOUT_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_OUT).lef
  source [file join [file dirname [info script]] supply_pins.tcl]
}
