Slice placement and abstract
============================

The slice RTL of commit 602b7ab was synthesized, swapped to scan flops, floorplanned at 97.74 x 74.25 um, placed with its chains stitched, and written out as the abstract that the top uses.

.. code-block:: text

   pins: 409 on M4 of the west edge, every 0.177 um
   scan: 4610 flops swapped, 0 without a scan twin
   taps: 528 rows kept, 0 removed
   scan: 4610 flops in 8 chains, longest 577
   func   setup_wns_ps     55.6 setup_tns_ps        0.0 hold_wns_ps      0.3 hold_tns_ps        0.0
   cells 19034 slvt_pct 0.0 cell_area_um2 3127.9 utilization_pct 61.9
   mbist  setup_wns_ps     55.6 setup_tns_ps        0.0 hold_wns_ps      0.3 hold_tns_ps        0.0
   shift  setup_wns_ps   9104.5 setup_tns_ps        0.0 hold_wns_ps      0.3 hold_tns_ps        0.0

Setup is timed at SS and hold at FF, with scan flops, the clock gates, 5% derates (10% on the macros), 30 ps and 8 ps of uncertainty and ideal clocks.
The worst setup path runs from the port register of ``in_value`` through the combining queue's 64-bit compare into an entry's value (``port_value[4]`` to ``u_queue.g_entry[8].value[5]``).
The same 55.6 ps (5.8% of the period) is the worst in ``func`` and ``mbist``, since that path does not pass the collars.
In ``shift`` mode the clock gates' test enable is held at 1, which OpenSTA passes no edge through, so the gated registers are not timed in that report.
The SRAM inputs keep 79 ps of setup slack (``wdata_in`` of the data macros, the update loop's end) and the read-data paths 254 ps, against the 40 ps that the requirements ask for.
At FF the macro inputs meet their 50 ps hold by 3 ps at worst (``wen_in``), still with ideal clocks.

A trial global route of the placement (M2 to M6, adjustment 0.25) used 32% of the tracks and left 9 overflowing edges on M6, at worst 104% of capacity in the channel between the data stacks where the two macros of a stack meet (76 to 79 um, 32 to 34 um).

=======================  ==========
Figure                   value
=======================  ==========
placed cells             19,034
cell area (um2)          3,127.9
utilization              61.9%
SLVT share               0%
setup WNS, SS (ps)       55.6
hold WNS, FF (ps)        0.3
global-route overflow    9 edges
=======================  ==========

``signoff run --early`` on ``build/vpk_slice/placed.def`` passed lock, placement (taps), exceptions, constrained and sdc, with 29,674 timed endpoints, and ended SIGNOFF PARTIAL.
It used a configuration written for the trial outside the repository, since the slice's own had not been written yet.
A clean rebuild at eight threads gave the same placed DEF, line for line.

Not run: clock tree, hold repair, routing, extraction and sign-off timing.
The abstract's timing views rest on placement with ideal clocks and on typical-only SRAM models, so they are estimates.
