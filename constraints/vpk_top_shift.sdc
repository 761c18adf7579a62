create_clock -name clk -period 10000 [get_ports clk]

# scan shift: the enable is held high for the whole test
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vpk_top_common.sdc]
