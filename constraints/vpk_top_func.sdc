create_clock -name clk -period 952 [get_ports clk]

# Mission mode times scan_en rather than holding it: it changes only while the clock runs at the shift's 10 ns,
# which is more than ten functional periods (the scan shift bench asserts it), so its paths to every scan flop's
# SE pin and every clock gate's test enable, here and in the slices, get ten cycles, as in the layout's own
# constraints; hold stays on the same edge. With scan_en free, this mode also times the scan flops' SI pins.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

set mode_register [get_pins -quiet {u_mbist.u_mode_register.u_flop/QN}]
if {[llength $mode_register] != 1} {
  error "the memory-test mode register u_mbist.u_mode_register.u_flop is not in the netlist"
}
# mission mode: the memory-test controller's mode register (collar select) holds 0, and its flop drives QN alone
set_case_analysis 1 $mode_register

source [file join [file dirname [info script]] vpk_top_common.sdc]

# The scan ports serve only the shift, whose clock is 10 ns: with scan_en at 0, every scan flop takes its D
# input, the scan inputs reach nothing but scan flops' SI pins, at the top and inside the slices (make
# scan_ports proves it on the netlists), and the scan outputs carry no mission data. Their paths get ten
# cycles here; hold stays on the same edge, and the shift mode times them at their own period.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
