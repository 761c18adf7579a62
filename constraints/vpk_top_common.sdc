set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they carry twice the derate; they are loaded only when the slices are timed flat
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request and response, north edge
set north_inputs [get_ports {req_valid req_config req_lane_valid[*] req_lane_index[*] req_lane_value[*] rsp_ready}]
set north_outputs [get_ports {req_ready rsp_valid rsp_error rsp_data[*]}]
set_input_delay {*}$outside -max 620 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 620 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# level-two write channel, south edge
set l2_inputs [get_ports l2_ready]
set l2_outputs [get_ports {l2_valid l2_addr[*] l2_data[*] l2_mask[*]}]
set_input_delay {*}$outside -max 430 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 430 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# reset and scan, south edge
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 430 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 430 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
