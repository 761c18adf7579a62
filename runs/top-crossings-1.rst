Column crossings of the top and the second slice budget split
===============================================================

The three slews that stayed open after the raised ECO targets (runs/top-eco-2.rst) were all on nets into the second row's transport registers, in the gap between the second and third rows.
Their wires were routed about 200 um for 40 to 51 um of distance between their pins, down the spine column to the next gap and back, with 39 to 49 fF of wire.

.. code-block:: text

   net48516   max_length48532/Y (155.8, 145.3)  ->  gen_row[1].u_row.slice_in_index[6]/D (104.2, 145.0)
              wire 48.96 fF, routed length 199.8 um, slew at the load 410.3 ps at SS
   net47063   load_slew47079/Y (106.4, 145.5)   ->  _074189_/A (146.3, 147.4)  ->  rebuffer19749/A (114.9, 146.1)
              wire 39.46 fF, routed length 190.8 um, slew at the load 364.1 ps at SS

Both nets were already detoured in the routed database before the ECO stage, and the cells that drive them stood across the column from every end of theirs since placement.
A chain of one-input cells (buffers, inverters and delay cells) that stands on one side of the column while its driver and all its loads are on the other side crosses the gap's scarcest tracks twice.
The layout of runs/top-eco-2.rst held 52 such chains (194 cells) in the array's height.
Global routing's congestion report put most of its horizontal overflow in the same gaps beside the column (M2 and M4).

Fix: before each detailed placement of the top (after the setup repair of placement and after the tree's repairs), ``mirror_crossing_runs`` (flow/vpk_top/evict.tcl) moves every such chain to its mirror place across the column, and detailed placement legalizes it there.
It moved 71 chains (232 cells) after placement and 30 (79 cells) after the tree.

In the same build the slice was rebuilt to the second budget split (outputs held 66 ps, scan outputs 22 ps), and the top's flow takes the slices' clock-to-output 10% early in place of 5% (constraints of the top's flow mode, with the reason), so that the top's hold repair does not lean on the slices' outputs holding past their budget.
The slice's whole sign-off on that build is SIGNOFF PASS, 28 checks (setup +52.2 ps, hold +11.5 ps, 46.1 mW).

Top built from commit ec9a926 on this machine, sign-off's slack and electrical checks (``--only slack,electrical``) and the project's checks on it:

=====================================  =========================  =========================
Figure                                 before (top-eco-2)         after (top-crossings-1)
=====================================  =========================  =========================
global route overflow, M2 / M4         3,798 / 3,874              2,069 / 2,317
global route overflow, all layers      10,904                     6,069
ECO stage's own view, setup / hold     +13.3 / +6.5 ps            +13.4 / +6.4 ps
sign-off setup, SS                     +12.5 ps                   +12.1 ps
sign-off hold, FF                      +3.4 ps                    +6.1 ps
slews over 320 ps                      3 at SS, 1 at TT and FF    none
flat timing, setup / hold              +13.4 / +6.5 ps            +13.3 / +6.4 ps
slice budgets, worst margin            -9.4 ps (output hold)      +7.6 ps (scan_out[2], slice 6)
write-back outputs' hold asked         61.4 ps (budget 52)        51.9 ps (budget 66)
=====================================  =========================  =========================

The electrical check's one failed item was the pending row for the slews, under which nothing failed any longer; the row was removed.
``make slice_budgets`` passes in all eight contexts, three modes and both corners, so its pending row and CI's listed miss were removed as well.
The worst setup path is now ``rst_n`` into ``u_accept.req_ready`` (+12.1 ps), which crosses the die from the south edge to the head; it was +56.9 ps in runs/top-signoff-5.rst.
The other checks of a whole sign-off run were not run on this build; the release run rebuilds it from a clean checkout and runs them all (runs/release-1.0.rst).
