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

At RTL freeze
-------------

Both builds were synthesized again on the RTL that is frozen (``make synth_slice synth_top`` and ``make synth_4slice``, same settings as above; the RTL is that of commit fc908b6, unchanged since 90c1535).

=========  ===============  ==============  ===============  ================
Build      Slice cells      Spine cells     Block cells      Registers
=========  ===============  ==============  ===============  ================
8 slices   17,288           71,048          209,352          52,634
4 slices   17,178           59,510          128,222          31,516
=========  ===============  ==============  ===============  ================

The spine has about 1,600 more cells at 8 slices than at the first synthesis. The RTL changes since then are the fixes for the cases of the second review of the plan, the per-unit reset registers and the dispatch registers' load multiplexers; the growth was not split between them.
The 4-slice build still elaborates and maps, with the widths that follow ``NUM_SLICES`` (DR-10).

After the update split
----------------------

The slice was synthesized again once its update datapath was split by pair of data macros (``make synth_slice``, same settings, RTL of commit 7e22e02).
Each pair carries its own copy of the update's value and address registers, compares, select and kept results.
The figures before the split come from the same command on commit d2db2a7 and equal those at RTL freeze.

==============  ===============  ================  ==============
Slice RTL       Slice cells      Slice registers   Area (um2)
==============  ===============  ================  ==============
before split    17,288           4,610             3,837.3
after split     18,204           4,901             3,970.2
==============  ===============  ================  ==============

The spine, block and 4-slice figures above were not redone, because ``make synth_4slice`` and the block total also need the top's synthesis.

With dispatch slots for each lane position and slice
----------------------------------------------------

Both builds were synthesized again once the dispatch stage held one slot for each lane position and slice (``make synth_slice synth_top`` and ``make synth_4slice``, same settings, RTL of commit 56ffcaf).
The slice's RTL is unchanged; its figure differs from the one above only by the synthesis run.

=========  ===============  ==============  ===============  ================
Build      Slice cells      Spine cells     Block cells      Registers
=========  ===============  ==============  ===============  ================
8 slices   18,135           86,036          231,116          62,954
4 slices   18,063           62,559          134,811          35,332
=========  ===============  ==============  ===============  ================

The spine grew by about 15,000 cells at 8 slices: the 128 slots of 85 bits (about 8,000 registers more than the 16 dispatch and 16 staging registers they replace) and each slot's load multiplexer.
The 4-slice build elaborates and maps with 64 slots.
