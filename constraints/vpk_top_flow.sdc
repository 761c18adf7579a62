create_clock -name clk -period 952 [get_ports clk]

# no case analysis here, so placement and repair see the mission, memory test and shift paths together,
# and the shift paths get their hold repair

# scan_en is held in mission and memory test and changes only around shift, whose clock is 10 ns, so its
# paths get ten functional cycles here; the shift mode times them at their own period
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# The scan ports likewise serve only the shift: the scan inputs reach nothing but scan flops' SI pins, at the
# top and inside the slices (make scan_ports proves it on the netlists), so outside the shift they are never
# taken, and the scan outputs carry no mission data. Ten cycles here, as in the mission and memory-test
# modes; hold stays on the same edge, so the shift's hold is repaired.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] vpk_top_common.sdc]

# The slices hold their write-back and scan outputs only as long as their budget (the slice constraints), while
# their timing views give each output's own clock-to-output, which is longer on most pins; the top built on the
# views then asked the outputs to hold up to 61.4 ps against a budget of 52 ps (runs/top-eco-2.rst). The flow
# takes the slices' clock-to-output 10% early, 5% more than the on-chip variation above, about 12 ps at FF, so
# that its hold repair leaves the top's capture paths the margin of the budget. Sign-off's modes keep 5%.
set_timing_derate -early -cell_delay 0.90 [get_cells -filter "ref_name == vpk_slice" *]

