Top grid with denser M8 and M9, and the top's IR drop with the slices' current at their pins
============================================================================================

Runs of 2026-12-25 on a new machine of the same kind, from the checkout of commit 15ebd59 and working copies
of it. Nothing of the grid trial below is committed: the committed flow keeps the grid of trial P6.

The committed flow on this machine
----------------------------------

``make gds_slice views_slice gds_top`` from a clean build folder, 8 threads, rebuilt the slice and the top in
26 minutes. A second clean build of the same commit, in a folder of its own, gave the ECO stage's figures of
trial P6 exactly (runs/top-route-6.rst: threshold swap 2,906 cells to SLVT, 277 to LVT, 1,208 stepped back;
setup -129.8 to -34.2 ps, hold -5.9 to -5.7 ps before the repair), so the flow repeats here.
The slice's whole sign-off on that build, ``signoff run signoff/vpk_slice.toml -j 4 --record``: SIGNOFF PASS,
27 checks, with the figures of runs/slice-signoff-3.rst (setup +4.1 ps, hold +1.6 ps, 45.578 mW, IR 0.666% and
0.452%); runs/signoff.csv did not change.

Trial G1: M8 and M9 at 5.4 um a pair
------------------------------------

Change: the top's M8 and M9 straps at 1.6 um width, 1.1 um apart and 5.4 um a pair, in place of 12.5 um
(2.3 times the metal on each rail), the feed points written again from the new straps (27 points a bump site
in place of 9). The reason: the top's second whole run (runs/top-signoff-2.rst) read 5.18% and 5.95% with the
slices counted at their own run's power, and the diagnostic solver 2.00% and 2.96%, most of it in the mesh
between the bump sites and in the strip along the die's edges beyond the last row of sites.

``signoff run signoff/vpk_top.toml --only ir,slack,electrical,levels -j 8`` on G1's routed top:

.. code-block:: text

   FAIL  ir           drop/VDD: 3.3203 % (at most 2.2), 23.2 mV at gen_slice[2].u_slice (104.22, 221.241)
                      drop/VSS: 3.3944 % (at most 2.2), 23.8 mV at gen_slice[7].u_slice (213.948, 48.585)
   FAIL  slack        hold/func/FF: -0.005909 ns, req_lane_valid[10] to u_accept.port_entry[1418]; 9 endpoints
   PASS  electrical   19 of 19
   levels             vpk_slice: the slice's run on this GDS says PASS

Read from the run's voltage files: the sixteen worst nodes are the slices' own, one for each slice and rail
on M1 at the middle of its spine-facing edge (14.2 to 23.8 mV); the top's own cells read at most 6.0 mV
(0.86%) on VDD, at clkbuf_leaf_228_clk, and 9.0 mV (1.29%) on VSS, at the die's south edge, and none of
351,591 pins is over 2.2%. With the grid of P6 the top's cells had read up to 15.6 mV and 25.2 mV.

The project's own check (``make ir_top``, checks/ir_top.py), the layout tool's static solver on the same
layout with sign-off's cell powers, each slice at 45.58 mW, the same feed points and the kit's resistances:

.. code-block:: text

   pass VDD: worst 0.878% (6.14 mV), limit 2.2%; top cells 6.14 mV; slices 4.83 mV
   pass VSS: worst 1.466% (10.26 mV), limit 2.2%; top cells 10.26 mV at clkbuf_8_18__f_clk; slices 7.96 mV
   IR TOP PASS

The two solvers agree on the top's cells (6.0 and 6.14 mV on VDD) and differ at the slices: sign-off's
takes each slice's whole current (65 mA) at its one node, the layout tool's takes it at the slice's pins.
Fed from one bump site of each rail in place of 48, the same check fails (110.7% and 82.4%), as it must.

But G1 changed the routing of the signal nets too, though M8 and M9 carry none: the ECO stage began from
setup -114.4 ps and hold -5.8 ps (P6: -129.8 and -5.9) and its repair ended at hold -3.0 ps on its own
extraction, where sign-off read -5.9 ps at FF on nine request inputs into the accept stage's port
registers, with 25 to 36 ps of setup slack at SS on the same pins. Flat timing and the slice budgets,
on G1 after a hold step below:

.. code-block:: text

   flat timing     setup -2.0 ps at SS (u_accept.port_entry[715]), hold +2.1 ps at FF; boundary +172.4 and +3.8 ps
   slice budgets   gen_slice[4] and [5]: mbist_data input 573.9 ps outside against 520 (-53.9 ps)

A last hold step on the routed database (a buffer before each data pin under 5 ps of hold on the stage's
own extraction, where the slow corner's setup slack exceeded 22 ps; its script was not kept) took sign-off's
hold at FF from -5.9 to -0.18 ps with the SLVT BUFx2 (100 buffers) but cost setup at SS: -3.8 ps on four
request inputs. With the regular-threshold BUFx2 the stage's own setup fell to -15.9 ps. The port registers'
window on the request inputs is narrower than one buffer, which points back to their clock arrival (DR-12).

A variant with only M9 at 5.4 um (M8 at 12.5 um) changed the routing further (ECO stage from setup
-188.3 ps and hold -9.6 ps); it was stopped.

The project's own check on the committed layout
-----------------------------------------------

``make ir_top ir_top_fault ir_sum ir_sum_fault`` on the committed flow's layout (P6, rebuilt here), with the
cell powers of the top's whole run of this session (build/signoff_top, started 17:26) and the slice's:

.. code-block:: text

   ir_top: 103687 powered cells, 8 slices at 45.58 mW each
   pass VDD: worst 1.940% (13.58 mV), limit 2.2%; top cells 13.58 mV at clkbuf_7_5__f_clk (155.088, 162.81);
             slices 11.50 mV at gen_slice[7].u_slice
   FAIL VSS: worst 2.945% (20.62 mV), limit 2.2%; top cells 20.62 mV at clkbuf_leaf_11_clk (127.17, 9.72);
             slices 19.79 mV at gen_slice[6].u_slice
   IR TOP FAIL
   ir_top_fault (one bump site of each rail): FAIL, 248.5% and 188.4%, as it must
   ir_sum: pass VDD 0.666% + 1.940% = 2.606%; FAIL VSS 0.452% + 2.945% = 3.397%, limit 3%
   ir_sum_fault (2.9% planted on VDD): FAIL, as it must

These agree with the diagnostic of runs/top-signoff-2.rst (1.94% and 2.95%). The worst VSS drop lies at
the spine column's south edge, where the VSS lattice of bump sites (from 50 um) leaves a 50 um strip fed
from one side only.

Decision
--------

G1 closes the top's IR drop in the project's own check, but it opens hold, setup, flat timing and the
slice budgets on a layout that had met them, with an hour left for a next layout. The committed flow keeps
P6's grid; G1's grid goes with the next pass, together with a fix of the port registers' clock window.
