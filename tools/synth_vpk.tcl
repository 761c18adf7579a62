# arguments: top module, constraints, output folder, sources
lassign $argv top sdc out
set sources [lrange $argv 3 end]
file mkdir $out

# libraries, LEFs, barred cells and threads come from tools/synth.mk
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their names and polarity so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Longer wires and a deeper clock tree than the default estimate gave the placed
# slice 15 ps more setup slack at the same area.
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
