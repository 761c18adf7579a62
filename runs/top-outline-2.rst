Reshaped top: two slice columns and the spine fill the die
==========================================================

The first routed top was 318.17 x 413.64 um (131,607 um2), because the slice kept the height of two stacked data macros: four 74.25 um rows and a 68 um head band set the height, the aspect ratio then set the width, and a strip of about 54 um beside each slice column held no logic.
With the slice reshaped to 132.192 x 56.43 um (runs/slice-outline-2.rst), the two slice columns and the 12 um spine column now fill the core's width, and the die is 278.748 x 362.34 um (101,002 um2, 1.30 tall, goal 102,000 um2).
Every run below is the make targets of this checkout at 8 threads on this machine, judged at global routing before any detailed route.

Outline
-------

The outline is derived in rows (doc/plan.rst, Top): four slice rows of 209 rows, three gaps and the foot band of 44 rows, and a head band of 326 rows (88.02 um), the least for which the core at 1.3 to 1 is as wide as two slices and the column (276.588 um against 276.384 um).
The accept fence is 28 um deep under the middle half of the north edge (FR-3).
M8 and M9 take a pair every 5.4 um, and the feed lattice has sites near every edge (runs/top-ir-2.rst).

Runs
----

===================================================================================================  ================  ===========  ================  ==============
Run                                                                                                  Congestion total  Edges short  Tracks over 115%  Detailed route
===================================================================================================  ================  ===========  ================  ==============
first routed top, 131,607 um2 (P6, runs/top-route-6.rst)                                             23,421            0            7,714             0
merge fence in the column only, slice 128.7 um wide (placement stopped: row 2 at 125% of its fence)  -                 -            -                 -
and the strip of the gap below each row, 20 um each side; slice 132.2 um from here on                37,820            14           21,707            not run
strip in the lower half of the gap above each row                                                    32,437            471          18,847            not run
M6 and M7 keep 10% for pin access, not 25%                                                           18,902            5            26,554            not run
M5 as well                                                                                           15,812            3            26,224            12,328 left
strip across the whole gap above each row, buffers 24 um from the column                             12,067            8            7,433             0
the same, slice with its ECO stage                                                                   9,426             11           6,877             0
the same, slice built to the final port budgets (the layout signed off)                              10,904            4            6,518             0
===================================================================================================  ================  ===========  ================  ==============

What was learned:

- Beside a 56 um row the column holds 540 um2 of placement, and a row's merge stage (about 500 um2, and 677 um2 in the second row) does not fit; the first global placement stopped on it.
- In the gap below the row, the merge stage's overflow met the transport registers' wires to the slices' update pins at the slices' south-west corners, and the gap's crossing of the column was the tightest place on the die.
- The slices' write-back pins end at the north of their edge, so the overflow went to the gap above the row instead. In half the gap's height the strip packed the crossing, and the detailed router stopped at 12,328 violations, falling too slowly; across the whole gap's height, with the buffers that the flow moves out of the column set beyond the strips, it ended with none.
- M5 to M7 carry no cell pins at the top, so global routing keeps 10% of them for pin access instead of the stock 25%. With the stock figure, 1,090 nets had to cross the column beside the first row where 1,059 tracks were counted.
- Global routing still ends with a few gcell edges one track short at the gaps' crossings of the column; the route goes on to detailed routing (``-allow_congestion``), which closes them, and each run stands or falls on the detailed router's count.

Before and after
----------------

The reshaped top's figures are those of its whole sign-off run (runs/top-signoff-5.rst) and the project's checks on the same build, and the first top's those of runs/top-signoff-4.rst and runs/top-route-6.rst.

================================  ===============================  =======================================
Figure                            First top (P6)                   Reshaped top
================================  ===============================  =======================================
die                               318.17 x 413.64 um, 131,607 um2  278.748 x 362.34 um, 101,002 um2
head band                         68.04 um                         88.02 um, accept fence 28 um deep
strips without logic              about 36,000 um2                 none (0.11 um beside each slice column)
global routing, congestion total  23,421, 0 edges short            10,904, 4 edges short
detailed routing                  0 violations                     0 violations
setup, SS (sign-off)              +4.07 ps                         +15.4 ps
hold, FF (sign-off)               +0.66 ps                         -2.5 ps on 6 endpoints
clock insertion, SS               about 550 ps                     485.2 ps
power at the workload             412.81 mW                        416.49 mW
static IR, own check, VDD / VSS   1.940% / 2.945%                  1.014% / 0.851%
SLVT share after the ECO          12.2%                            11.2%
================================  ===============================  =======================================

The project's checks on the reshaped top: floorplan check (aspect 1.300, channels 11.99 um at most, longest chain 985 flops), flat timing of both levels in every mode (setup +15.6 ps at SS, hold +4.6 ps at FF, across the slice boundary +157.0 and +5.5 ps), scan shift through all 80 chains, the scan-port proof and the equivalence of both levels' netlists pass.
``make slice_budgets`` holds every input (up to 507.0 ps against 640 ps) and every output's setup (478.1 ps against 580 ps), and misses the outputs' hold: the write-back outputs are asked to hold up to 61.1 ps against 52 ps in four contexts, and the scan outputs 18.5 ps against 15 ps. Every bad-input twin failed, as it must.

Not run here: the classes of the timing closure (request inputs, accept to compare, dispatch enables, scan ports, L2 outputs, hold) each in a run of its own, and a clean clone of the checkout.
