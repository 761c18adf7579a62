# clock
if {$slice_mode eq "shift"} {
  set slice_period 10000
} else {
  set slice_period 952
}
create_clock -name clk -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so their arcs take twice the derate
set slice_macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $slice_macros
set_timing_derate -late -cell_delay 1.10 $slice_macros

# test modes
# The collar select is the registered mbist_mode (port_mbist_mode). ASAP7 flops
# drive QN alone, so that pin is low while the collars own the macros.
if {$slice_mode in {func mbist}} {
  set collar_select [get_pins -of_objects [get_cells {port_mbist_mode$_*}] -filter "direction == output"]
  if {[llength $collar_select] != 1} {
    error "the collar select register port_mbist_mode is not in the netlist"
  }
}
switch $slice_mode {
  func {
    # functional capture: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
    # functional capture: the collars release the macros
    set_case_analysis 1 $collar_select
  }
  mbist {
    # memory test: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
    # memory test: the collars own the macros
    set_case_analysis 0 $collar_select
  }
  shift {
    # scan shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
}

# port electrical
set_load 10 [all_outputs]
if {$slice_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
# Every slice port is registered on both sides, by the spine's transport and
# merge registers beside each row and by the slice's port registers. Each side
# takes half of the 952 ps period, 476 ps, and the slice keeps 952 - 476 - 30
# = 446 ps for its port paths, less the flop's setup. Minimum delays are 0 for hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 476 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 476 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
# The top's scan ports are on its south edge, so the chains of the upper rows cross most of the die
# outside the slice. The scan ports leave 750 ps outside and keep 952 - 750 - 30 = 172 ps inside.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 750 $scan_inputs
set_output_delay {*}$outside -max 750 $scan_outputs
