# timing model of the top at one corner, on the layout's extracted parasitics
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The model is written without the ports' driving cells, which it would count into every arc, and
# without the multicycle paths of the scan ports, which a Liberty cell cannot hold: the chip takes
# those from the block's constraints.
rename set_driving_cell views_driving_cell
proc set_driving_cell {args} {}
rename set_multicycle_path views_multicycle_path
proc set_multicycle_path {args} {}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_NAME) $::env(VIEWS_MODEL)
