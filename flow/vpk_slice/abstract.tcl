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

write_timing_model -library_name vpk_slice_$::env(LAYOUT_CORNER) $::env(LAYOUT_OUT)_$::env(LAYOUT_CORNER).lib
if {$::env(LAYOUT_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_OUT).lef
  source [file join [file dirname [info script]] supply_pins.tcl]
}
