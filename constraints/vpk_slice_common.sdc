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

# The layout keeps the requirement's 40 ps of setup slack on the SRAMs' input paths: in its own mode the
# macros' clock pins take 40 ps more setup uncertainty, so that the repairs work to it. Without it the
# routed slice came to 27.3 ps, through a hold buffer on a pair's write data. Sign-off's modes leave it out,
# and the SRAM path check measures the slack.
if {$slice_mode eq "flow"} {
  set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && (name == wclk || name == rclk || name == clk)"]
  if {[llength $macro_clock_pins] != 9} {
    error "expected 9 SRAM clock pins (wclk and rclk of four data macros, clk of the tag macro), found [llength $macro_clock_pins]"
  }
  set_clock_uncertainty -setup 70 $macro_clock_pins
}

# test modes
# The collar select is the registered mbist_mode, kept as the flop u_collar_select.u_flop. That
# flop drives QN alone, so the pin is low while the collars own the macros.
if {$slice_mode in {func mbist}} {
  set collar_select [get_pins -quiet {u_collar_select.u_flop/QN}]
  if {[llength $collar_select] != 1} {
    error "the collar select register u_collar_select.u_flop is not in the netlist"
  }
}
switch $slice_mode {
  func {
    # functional capture: the collars release the macros; scan_en is timed here (below), not held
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
# Every slice port is registered on both sides, by the spine's transport and merge registers beside each row
# and by the slice's port registers. One split holds in every mode, the layout's included. The eight routed
# contexts of the reshaped top took up to 600.0 ps before an input (in_value of slice 1), 540.7 ps after an
# output (wb_valid of slice 6), and the spine's capture registers asked the outputs to hold 44.7 ps past the
# slice's mean clock arrival (wb_addr of slice 0). The split gives the outside 640 ps before inputs and 580 ps
# after outputs: the slice keeps 952 - 640 - 30 = 282 ps for its input paths and 342 ps for its output paths,
# less the flop's setup. Minimum input delays are 0 for hold. The outputs hold 66 ps: the top built to the
# first hold of 52 ps asked up to 61.4 ps of it (wb_data[25] of slice 6, runs/top-eco-2.rst), and the top's
# flow now takes the slices' clock-to-output early by a margin (its flow constraints), so that its repair does
# not lean on the slices' holding longer than this.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 640
set output_budget 580
set output_hold -66
set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_budget $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min $output_hold [all_outputs]

# scan_en is held in the mission and memory-test modes and times at the shift's 10 ns, so in the layout's own
# single-period modes it gets 300 ps outside and 622 ps inside; at 282 ps inside, its buffer tree to 4,900 scan
# flops and the clock gates' enables missed by up to 57 ps
if {$slice_mode in {flow abstract}} {
  set_input_delay {*}$outside -max 300 [get_ports scan_en]
}

# The functional mode times scan_en as the top's constraints do: it changes only while the clock runs at the
# shift's 10 ns, which is more than ten functional periods (the scan shift bench asserts it), so its paths get ten
# cycles, the outside 10 x 952 - 622 - 30 = 8868 ps of them and the same 622 ps inside as in the layout's own
# mode; hold stays on the same edge. With scan_en free, this mode also times the scan flops' SI pins at 952 ps.
if {$slice_mode eq "func"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_input_delay {*}$outside -max 8868 [get_ports scan_en]
}

# The top's scan ports are on its south edge, so the chains of the upper rows cross most of the die outside
# the slice, and the scan ports keep 300 ps inside in every mode: 952 - 622 - 30 = 300 in the layout's own mode,
# 10000 - 300 - 30 = 9670 outside at the shift's 10 ns period. With 172 ps inside, a chain's first port register,
# clocked 44 ps ahead of the mean with two hold buffers in front of it, missed setup by 0.6 ps at SS. The routed
# top took up to 1,239.5 ps outside (run slice-budgets-1), which the shift's period holds. The scan outputs hold
# 22 ps past the mean clock arrival (the reshaped top's chains asked up to 18.5 ps, scan_out[0] of slice 6).
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
switch $slice_mode {
  flow -
  abstract {
    set_input_delay {*}$outside -max 622 $scan_inputs
    set_output_delay {*}$outside -max 622 $scan_outputs
    set_output_delay {*}$outside -min -22 $scan_outputs
  }
  shift {
    set_input_delay {*}$outside -max 9670 $scan_inputs
    set_output_delay {*}$outside -max 9670 $scan_outputs
    set_output_delay {*}$outside -min -22 $scan_outputs
  }
  default {
    # The scan ports serve only the shift: with scan_en at 0, every scan flop takes its D input, the
    # scan inputs reach nothing but scan flops' SI pins (make scan_ports proves it on the netlists) and the
    # scan outputs carry no mission data. As at the top, their paths get ten cycles in the mission and memory
    # test modes, the outside 10 x 952 - 300 - 30 = 9190 ps of them; hold stays on the same edge.
    set_multicycle_path -setup 10 -from $scan_inputs
    set_multicycle_path -hold 9 -from $scan_inputs
    set_multicycle_path -setup 10 -to $scan_outputs
    set_multicycle_path -hold 9 -to $scan_outputs
    set_input_delay {*}$outside -max 9190 $scan_inputs
    set_output_delay {*}$outside -max 9190 $scan_outputs
    set_output_delay {*}$outside -min -22 $scan_outputs
  }
}
