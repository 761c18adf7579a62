create_clock -name clk -period 952 [get_ports clk]

# no case analysis here, so placement and repair see the mission, memory test and shift paths together,
# and the shift paths get their hold repair

# scan_en is held in mission and memory test and changes only around shift, whose clock is 10 ns, so its
# paths get ten functional cycles here; the shift mode times them at their own period
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

source [file join [file dirname [info script]] vpk_top_common.sdc]
