Sizing: first synthesis at 8 and 4 slices
=========================================

Both levels were synthesized at the slow corner (SS, RVT and LVT cells, register names kept) with the project's synthesis script, the slices as black boxes at the top.
The 8-slice figures come from ``make synth_slice`` and ``make synth_top``, the 4-slice figures from ``make synth_4slice`` (DR-10), all on commit ``HEAD`` of this record.

=========  ===============  ==============  ===============  ================
Build      Slice cells      Spine cells     Block cells      Registers
=========  ===============  ==============  ===============  ================
8 slices   17,288           69,426          207,730          52,637
4 slices   17,178           57,625          126,337          31,585
=========  ===============  ==============  ===============  ================

The planned sizes were 34,000 cells a slice, 36,000 in the spine and about 310,000 in all.
The slice comes out at half and the spine at about twice the estimate (the all-pairs compare and the accept stage with its skid buffer are the larger parts).
The 8-slice build is nearest to 310,000, so ``NUM_SLICES`` stays at 8.
The 4-slice build elaborates and maps with a 14-bit tag, 22-bit slice update index and 20-bit write-back address, so the widths follow the parameter.
The specification's sizes were corrected to these figures, and nothing was added or removed to approach the estimates.

Slack reported by synthesis on its own wire estimate: slice +15.9 ps at 952 ps.
