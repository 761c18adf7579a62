create_clock -name clk -period 952 [get_ports clk]

# mission mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# mission mode: the memory-test controller's mode register (collar select) holds 0, and its only output is inverted
set_case_analysis 1 [get_pins {u_mbist.mbist_mode$_DFF_P_/QN}]

source [file join [file dirname [info script]] vpk_top_common.sdc]
