Slice outline from the first placed netlist
===========================================

The first synthesis of the slice RTL (commit 602b7ab) gave 17,288 cells, 4,610 of them registers.
Placed in the planned outline of 135 x 74.25 um, the slice filled only 44.7% of its core with cells, taps and macros, against the 62% that the floorplan requires.
The plan had sized the core from an estimate of 34,000 cells at 0.13 um2, about 4,420 um2, where the placed netlist holds 3,125 um2 of cells including scan flops and port buffers.

The height stays at 74.25 um, since two stacked data macros need 67.2 um and the top's rows are pitched to it.
The width was set from the placed area instead:

.. code-block:: text

   cells 3,128 um2 + taps 38 um2 + macros 1,211 um2 = 4,377 um2
   4,377 um2 / 0.62 = 7,060 um2 of core
   7,060 um2 / 73.17 um core height = 96.5 um core width
   die 0.54 + 96.66 + 0.54 = 97.74 um (1,810 sites)

The outer data stack stays flush with the core's east edge, the datapath channel stays 22 um wide, and the tag macro moves west with the inner stack.
The logic region west of the stacks shrinks from about 93 to 56 um.

From the placement report (``build/vpk_slice/placed_timing.txt``):

.. code-block:: text

   func   setup_wns_ps     55.6 setup_tns_ps        0.0 hold_wns_ps      0.3 hold_tns_ps        0.0
   cells 19034 slvt_pct 0.0 cell_area_um2 3127.9 utilization_pct 61.9

=====================  ================  ================
Figure                 135 x 74.25 um    97.74 x 74.25 um
=====================  ================  ================
core area (um2)        9,799             7,073
utilization            44.7%             61.9%
setup WNS, SS (ps)     65.3              55.6
hold WNS, FF (ps)      0.3               0.3
placed cells           18,960            19,034
=====================  ================  ================

Setup is at SS with ideal clocks, 5% derates (10% on the macros) and 30 ps of uncertainty, hold at FF before any hold repair.
The narrower slice makes the top about 75 um narrower than planned, so the top's outline no longer comes out 1.3 times as tall as wide with the planned bands.
That is for the top's floorplan to settle.
Clock tree, routing and extraction were not run.
