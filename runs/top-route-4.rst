Top detailed routing: the hold cells on the request inputs
==========================================================

The first detailed routing of the top (top-drt-1) started from the global route of top-grt-13 (runs/top-route-3.rst) with the flow's detailed router at 8 threads.
Its violations fell from 64,530 after the first pass to 1,118 after the thirteenth, and then rose again (1,136, 1,185, 1,409).
The run was stopped after 40 minutes.

Where the violations were
-------------------------

The router's report after the fifteenth pass (build/vpk_top/reports/asap7/vpk_top/base/5_route_drc.rpt) held 1,136 violations: 738 shorts, 289 metal spacing, 89 fixed spacing and 20 same-net, 672 of them on M2 and 422 on M4.
1,089 lay in the head's north-west corner, x 60 to 100 um and y 375 to 405 um, where the request pins of the first lanes begin and the accept fence has its west edge; the spine column held fewer than 20.

In the 12 by 27 um at that corner stood about 750 buffers besides 274 registers: the hold buffers on the request inputs.
The ports' minimum input delay is 0 against the register nearest the mean clock arrival (the locked port budget), and with 5% derates the reference register's early arrival and a port register's late arrival lie about 33 ps apart at FF and 75 ps at SS.
Every request bit therefore needs 35 to 50 ps of delay, which the repair built from three or four BUFx2 cells a bit: 7,004 hold buffers after the tree, about 5,600 of them in the accept fence's 24 um band under the pins.

Changes
-------

- The hold repair after the tree may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's pattern ``*xp*`` bars (flow/vpk_top/cts_post.tcl). That repair inserted 3,706 cells in place of 7,004, and left one end, ``u_accept.holding`` from ``rsp_ready``, at -13.3 ps, since its fix took setup slack elsewhere.
  A second repair round with buffers alone resized 9,097 cells for setup and left that end at -32.1 ps; it was dropped.
- In its place a short procedure buffers each end that still misses hold in front of its D pin, one BUFx2 at a time, while that end keeps setup slack (two buffers for ``u_accept.holding``). After the tree the top then had +12.7 ps of setup and +1.3 ps of hold slack on the flow's estimate (top-grt-14), and global routing's congestion total fell from 56,906 to 52,310; its tightest spot stayed at the same corner (142% at 77.5, 396.7 um).
- A trial that let the accept fence reach 10 um past the request pins at each end (top-grt-15) moved the tightest spot into the column (187% at 161.9, 99.2 um) and raised the congestion total to 68,344, with 5,269 hold cells; it was taken back.

The head band
-------------

The router's first passes on top-grt-14 (top-drt-2) again left most violations in the head: the head band holds about 12,000 um2 of cells in 60 by 312 um, packed to 65-95% in every 10 um bin, and its north-west corner was the worst.
The head band was raised from 60 to 68 um (the die follows at the aspect ratio of 1.3, 318.17 x 413.64 um). With that, global routing's congestion total fell from 52,310 to 24,349, with 7.1% of the die over capacity against 11% (top-grt-16).
After the tree one end, ``u_accept.req_ready``, missed hold by 7.1 ps where a buffer at its D pin would have taken its setup slack; the mending procedure now tries a buffer in front of each input pin of the end's early path, from the end back, and keeps the first that improves hold while the worst setup slack stays above the margin (one buffer, then setup +11.4 ps and hold +3.5 ps).

With the 68 um head, the global route of the routing stage then failed on row 2's stretch of the column (GRT-1285: 1,226 nets must cross its edge against 1,089 tracks), where the upper slices' 128 scan-chain nets, on their way to the south edge's ports, had buffers in the column.
The buffer move now keeps a buffer in the column only where an end of its net lies in the column within a row's height of it (a column register, or a slice pin on the column's edge), and counts ports and slice pins as ends; 2,692 buffers moved after placement and 358 after the tree.
Global routing then passed with a congestion total of 19,173 and 5.3% of the die over capacity, at most 139% (top-grt-17; setup +12.7 ps, hold +6.8 ps after the tree).
