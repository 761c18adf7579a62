Whole sign-off of the routed top on the committed flow's layout
===============================================================

``signoff run signoff/vpk_top.toml -j 4 --record`` on the checkout of commit 5ea054f with the layout of
trial P6 (runs/top-route-6.rst: the flow of commit 0e86e96, which CI rebuilds identically at 8 threads),
every check, every mode (func, mbist, shift) and corner, with the eight slices as their routed abstracts
and timing views. It ran from 09:00 to 12:40 on this machine, nothing heavy beside it but the slice's
whole run (20 minutes) and one CI trial (57 minutes, out of memory's way by its OOM score).

Verdict and checks
------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  grid         7 of 7 items passed, 884 s
   PASS  crossings    4 of 4 items passed, 941 s
   PASS  lvs          7 of 7 items passed, 1073 s
   PASS  macros       7 of 7 items passed, 1074 s
   PASS  rtl          6 of 6 items passed, 1345 s
   PASS  bench        15 of 15 items passed, 1351 s
   PASS  coverage     3 of 3 items passed, 1359 s
   PASS  power        3 of 3 items passed, 1527 s
   PASS  parasitics   3 of 3 items passed, 1560 s
   PASS  electrical   19 of 19 items passed, 1560 s
   PASS  slack        54 of 54 items passed, 1566 s
   PASS  corners      14 of 14 items passed, 1566 s
   PASS  ir           2 of 2 items passed, 2599 s
   PASS  routing      5 of 5 items passed, 3281 s
   PASS  gatesim      24 of 24 items passed, 3826 s
   PASS  drc          3 of 3 items passed, 9845 s
   PASS  mutants      2 of 2 items passed, 10027 s
   PASS  exceptions   3 of 3 items passed, 12958 s
   PASS  constrained  26 of 26 items passed, 12958 s
   PASS  clocks       15 of 15 items passed, 12958 s
   PASS  sdc          29 of 29 items passed, 12961 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vpk_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The one failure, ``levels``: "vpk_slice: no run of its own has judged this GDS". The slice's whole run
on the same GDS (runs/slice-signoff-3.rst, SIGNOFF PASS) started eight minutes after this run and ended
before it; this run did not count it. ``signoff run signoff/vpk_top.toml --only levels`` afterwards, on
the same checkout and build, passed (it found the slice's run and read PASS), so this run's FAIL rests on the order of the two runs
alone. A second whole run of the top, at 8 cores on the checkout of commit 1cabd21 (the same layout and
views), started at 12:40; it is recorded below. In ``make signoff`` the slice's run comes
first.

Figures
-------

.. code-block:: text

   slack        setup +4.07 ps at SS (req_lane_value[483] to u_accept.port_entry[483]), +103.5 ps at TT,
                +147.7 ps at FF; hold +0.66 ps at FF, +9.0 ps at TT, +10.3 ps at SS; the same in every
                mode, and setup +8,586.6 ps in the shift; 98,490 timed endpoints, 13 exceptions
   clocks       15,762 clock pins; clock slew 42.9 ps at TT (at most 60); port registers within 15.1 ps
                (SS), 21.8 ps (TT) and 25.0 ps (FF) of the mean clock arrival (at most 47.6), 0 of 2,093
                over; mean arrival 520.2 ps at SS; skew 41.6 ps
   ir           VDD 1.161% (8.13 mV at clkbuf_7_5__f_clk), VSS 0.979% (at most 2.2)
   drc          0 violations; 285,090 markers in 14 rules that stock blocks break too; 269 of 1,344 windows
   lvs          0 opens of 107,619 nets, 0 shorts, 0 unlabeled of 1,954 ports, 0 untied wells
   routing      0 violations, 0 opens, 0 shorts, no net above M7
   electrical   worst slew 229.7 ps (at most 320), worst capacitance 6.64 fF (at most 23.04)
   mutants      27 of 30 caught (90%), control 18 of 20 (90%)
   power        48.18 mW at TT on test=workload (the top's cells; the slices count as their Liberty states)
   coverage     99.3% lines, 98.5% branches
   cells        70,775 synthesized, 103,679 placed; utilization 56.1% of the core around the slices

The three surviving mutants are on mbist_mode_before in a slice's lookup, and reset_n stuck at 0 on a
collar's fail register and on the lookup's line_valid; the top's bench does not tell them apart.

Second whole run: the slices' current counted
----------------------------------------------

The second whole run (``-j 8 --record``, checkout of commit 1cabd21, same layout and views, started at
12:40) found the slice's own run, and so counted each slice with the 45.58 mW of that run ("each vpk_slice
counts with the 45.58 mW of its own run"), where the first counted only what the slice's Liberty states
("the power of vpk_slice is only what Liberty and power.macro_mw state"). The grid's supply then carries
413 mW in place of 48 mW, and the ir check fails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1384 s
           fail drop/VDD: 5.1803 % (at most 2.2), 36.3 mV at gen_slice[4].u_slice (104.22, 135.129)
           fail drop/VSS: 5.9494 % (at most 2.2), 41.6 mV at gen_slice[7].u_slice (213.948, 48.585)

Read from the run's voltage and current files (ir/VDD.voltage.csv, ir/VSS.voltage.csv):

- Each slice is one terminal in the analysis, on M1, at the middle of its spine-facing edge (x = 104.22 um
  for the left slices, 213.948 um for the right), and takes its whole current (65 mA) there. The eight
  worst VDD drops are those eight nodes (25.5 to 36.3 mV). The slice's supply pins are 14 M6 stripes
  across its whole width, joined to the top's M7 straps over it, so the peak at one M1 node overstates
  the drop at the slice's pins; how much was not measured.
- The top's own cells read up to 15.6 mV (2.23%) on VDD, at the spine column's west edge
  (clkbuf_leaf_125_clk, 102.65 um, 265.95 um; 7 cells over 2.2%), and up to 25.2 mV (3.6%) on VSS at the
  die's south edge beside slice 7 (13,763 cells over 2.2%). By 40 um tiles the VDD drop is 1 to 2 mV at
  the die's east and west edges and 7 to 15 mV over the slices and the column.
- At 413 mW on 0.1316 mm2 (3.1 W/mm2, and 6.3 W/mm2 inside a slice) the plan's feed model (pad-sized
  clusters on a 50 um lattice of each rail's M9 straps) no longer holds the top to 2.2%; the plan's own
  estimate for one point a bump was 2.7% (DR-8). The grid over the slices and the feed model need the
  next pass; the items stand open in signoff/pending.

A diagnostic run, not a project check (its script was not kept): the layout tool's own IR solver on the
flow's final database, with the cell powers and layer resistances that the sign-off run wrote into its
solver scripts, the same feed points (signoff/vpk_top.power.toml) and each slice at 45.58 mW. It read:

.. code-block:: text

                          VDD worst            VSS worst
   slices as one node     13.6 mV (1.94%)      20.6 mV (2.95%), 10,732 top cells over 2.2%
   slices spread          14.0 mV (2.00%)      20.7 mV (2.96%)

Here the slices' own nodes read about 11.5 mV on VDD, and the worst cells are the top's: on VDD the clock
buffer at the spine column's middle (155.09 um, 162.81 um), on VSS the south edge of the spine column
(127.17 um, 9.72 um). "Spread" places the slice's current on 126 points where the top's M7 straps cross
its M6 stripes; for VDD they were read back at those points, for VSS the points were not checked. So the
two solvers differ by a factor of about 2.6 at the slices' nodes, but both put the top's VSS over 2.2%,
and the sum with the slice's drop over 3% on VSS (0.45% + 2.96% = 3.41% in the diagnostic); on VDD the
diagnostic gives 0.67% + 2.00% = 2.67%.

This second run did not end: the machine it ran on was restarted while its clocks audit and DRC were
still running, about an hour and a half in, so it has no verdict. Every check that had ended by then
passed but ir; its report was lost with the machine, and the figures above were read from it before.

IR sum
------

``make ir_sum`` on the first run's report, where the slices' current is left out, and the slice's
(runs/slice-signoff-3.rst):

.. code-block:: text

   pass VDD: slice 0.666% + top 1.161% = 1.827%, limit 3%
   pass VSS: slice 0.452% + top 0.979% = 1.430%, limit 3%
   IR SUM PASS

(``make ir_sum_fault``, with 2.9% planted, fails as it must.)

With the second run's top figures the sum is 0.666% + 5.180% = 5.85% on VDD and 0.452% + 5.949% = 6.40%
on VSS, against 3%: the IR sum fails once the slices' current is counted.
