create_clock -name clk -period 952 [get_ports clk]

# The timing models are written from these constraints. They hold no case analysis, so each model takes the
# mission, memory-test and shift paths together at the functional period, and no multicycle path, which a
# Liberty cell cannot carry: the chip takes those from the block's constraints of each mode.
source [file join [file dirname [info script]] vpk_top_common.sdc]
