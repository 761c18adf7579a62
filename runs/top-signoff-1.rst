First whole sign-off of the routed top
======================================

``signoff run signoff/vpk_top.toml -j 4 --record`` on the first routed top (flow of commit 421521e, runs/top-route-5.rst: layout before the ECO stage), every check, every mode and corner, with the eight slices as their routed abstracts and timing views.
A first attempt was killed by the kernel for memory after 21 minutes, while CI ran beside it; the run below ran with four cores.

Verdict and checks
------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  crossings    4 of 4 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  grid         7 of 7 items passed, 394 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 737 s
   PASS  bench        15 of 15 items passed, 921 s
   PASS  macros       7 of 7 items passed, 1438 s
   PASS  electrical   19 of 19 items passed, 1593 s
   PASS  parasitics   3 of 3 items passed, 1597 s
   FAIL  slack        49 of 54 items passed, 1603 s
   PASS  corners      14 of 14 items passed, 1603 s
   PASS  coverage     3 of 3 items passed, 1637 s
   PASS  power        3 of 3 items passed, 1971 s
   FAIL  ir           0 of 2 items passed, 2738 s
   PASS  routing      5 of 5 items passed, 3535 s
   PASS  gatesim      24 of 24 items passed, 3613 s
   (not finished when this record was written, 79 minutes into the run: drc, with 77 of its 269 windows done,
    mutants, clocks, sdc, constrained, exceptions, levels, goals, faults and record)

Failing items with their figures
--------------------------------

.. code-block:: text

   fail setup/func/SS: -0.097055 ns (at least 0), req_lane_value[87] to u_accept.port_entry[87]$_DFF_P_/D; 413 of 32384 endpoints miss, by 7.469 ns in all
   fail hold/func/FF: -0.006919 ns (at least 0), u_dispatch.gen_position[2].dispatch_entry[4]$_DFFE_PP_/QN to u_compare.stage_value[389]$_DFF_P_/SI; 58 of 32384 endpoints miss, by 0.1337 ns in all
   fail setup/mbist/SS: -0.097055 ns (at least 0), req_lane_value[87] to u_accept.port_entry[87]$_DFF_P_/D; 413 of 32388 endpoints miss, by 7.469 ns in all
   fail hold/mbist/FF: -0.006919 ns (at least 0), u_dispatch.gen_position[2].dispatch_entry[4]$_DFFE_PP_/QN to u_compare.stage_value[389]$_DFF_P_/SI; 58 of 32388 endpoints miss, by 0.1337 ns in all
   fail hold/shift/FF: -0.006919 ns (at least 0), u_dispatch.gen_position[2].dispatch_entry[4]$_DFFE_PP_/QN to u_compare.stage_value[389]$_DFF_P_/SI; 58 of 32389 endpoints miss, by 0.1337 ns in all
   fail drop/VDD: 16.619 % (at most 2.2), 116 mV at clkbuf_leaf_254_clk (155.25, 130.95)
   fail drop/VSS: 17.309 % (at most 2.2), 121 mV at gen_row[2].u_row.gen_side[0].fields[68]$_DFFE_PP_ (155.223, 135.54)

Reading
-------

- Setup misses at SS in the functional and memory-test modes, by 97.1 ps at worst (413 of 32,384 ends, -7.47 ns in all). The worst ends are request inputs. On ``req_lane_value[87]`` to ``u_accept.port_entry[87]`` (timing/func/SS/setup.rpt of the run) the port delay of 620 ps counts from the reference register nearest the mean clock arrival, ``u_foot.l2_data[216]``, whose clock arrives at 582 ps, while the accept stage's port register gets its clock at about 499 ps; the input buffer and the HB4 delay cell that hold repair put on the input add 97 and 127 ps. The accept stage's port registers under the north edge thus sit about 83 ps early against the mean, outside the 30 ps port window that DR-12 asks for; the tree has to bring them to the mean (the clocks check had not reported when this was written). The head's paths from the accept stage into the compare stage come next (runs/top-route-5.rst).
- Hold misses by 6.9 ps at FF in every mode (58 ends, from the dispatch positions into the compare stage's scan inputs). On the layout after the ECO stage, sign-off's slack check (CI in a clean clone, commit 27239ec) reads hold +3.0 ps at FF and setup -97.4 ps at SS (424 ends).
- Static IR drop is 16.6% on VDD and 17.3% on VSS, against 2.2%, in the spine column beside the third row of slices. The grid keeps M7 straps off the column and the inner 30 um of each slice (left to the spine's buses) and M6 straps off the column beside the slices, so the column's cells draw their current through the M5 straps down the column to the gaps and through the gaps' M6 to the nearest M7 strap outside the bus zone; with the merge stage's registers packed in the column, that path drops about 120 mV. The grid needs straps over the column (an M7 pair inside it, or M6 across it between the slices' pins) before the next routing.
- DRC had not reported when this was written. Its first 78 windows' markers (the deck's reports, read here, not sign-off's verdict) fall in the classes V5.M6.AUX.2, V7.M8.AUX.2, M4.S.5, V4.M5.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2, M5.S.5, LIG.S.4-5, GATE.S.1 and a few others. The slice's signed-off run (its deck reports in build/signoff_slice) shows these classes too, but not V6.M7.AUX.2 and V7.M8.AUX.2 (the slice has no M7 or M8 wiring) nor V1.M2.EN.2. Whether sign-off counts them beyond a stock block's classes was not seen.
