# timing model of the top at one corner, on the layout's extracted parasitics
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The model is written without the ports' driving cells, which the writer can count into every arc.
rename set_driving_cell views_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The writer drives each input pin with an ideal edge, which the pin's wire then slows by its whole RC, where
# the cell that drives the pin in the chip slows it far less. As in the slice's views, the early side takes the
# wire of every input pin as a lumped load instead, which can only be early.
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
set early_spef [file rootname $::env(VIEWS_MODEL)]_early.spef
set file [open $early_spef w]
puts $file [join $lines \n]
close $file
read_spef -min $early_spef

write_timing_model -library_name $::env(VIEWS_NAME) $::env(VIEWS_MODEL)
