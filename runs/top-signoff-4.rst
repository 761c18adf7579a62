Whole sign-off of the routed top with the slices' own power, on a new machine
=============================================================================

``signoff run signoff/vpk_top.toml -j 8 --record --out build/signoff_top`` on the checkout of commit
e8cd39c (with the ir row of signoff/pending worded as committed in 40c53c6), started at 17:26, with the layout of the committed flow built on this machine from a clean
folder (identical to trial P6: the ECO stage's figures repeat those of runs/top-route-6.rst exactly), after
the slice's whole run on the same build (SIGNOFF PASS, 27 checks, 17:00 to 17:25). Nothing heavy ran
beside it but one CI trial (below) and the project's IR check.

Verdict and checks
------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  structure    6 of 6 items passed, 97 s
   PASS  bench        15 of 15 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  crossings    4 of 4 items passed, 288 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  rtl          6 of 6 items passed, 796 s
   PASS  macros       7 of 7 items passed, 808 s
   PASS  lvs          7 of 7 items passed, 1210 s
   PASS  electrical   19 of 19 items passed, 1369 s
   PASS  parasitics   3 of 3 items passed, 1374 s
   PASS  slack        54 of 54 items passed, 1385 s
   PASS  corners      14 of 14 items passed, 1388 s
   PASS  power        3 of 3 items passed, 1648 s
   PASS  gatesim      24 of 24 items passed, 1730 s
   OPEN  ir           0 of 2 items passed, 2170 s
   PASS  routing      5 of 5 items passed, 4052 s
   PASS  mutants      2 of 2 items passed, 5696 s
   PASS  drc          3 of 3 items passed, 5826 s
   PASS  exceptions   3 of 3 items passed, 8082 s
   PASS  clocks       15 of 15 items passed, 8083 s
   PASS  constrained  26 of 26 items passed, 8083 s
   PASS  sdc          29 of 29 items passed, 8086 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vpk_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``ir`` is open under its pending row with a 'tool:' reason: the check takes each slice's whole current at
one M1 node at the middle of its spine-facing edge, where its worst figures sit:

.. code-block:: text

   fail drop/VDD: 5.1803 % (at most 2.2), 36.3 mV at gen_slice[4].u_slice (104.22, 135.129)
   fail drop/VSS: 5.9494 % (at most 2.2), 41.6 mV at gen_slice[7].u_slice (213.948, 48.585)

The same figures as the stopped second run on the same layout (runs/top-signoff-2.rst). The project's
own check, on this run's cell powers, reads 1.940% on VDD and 2.945% on VSS (runs/top-grid-1.rst).

Figures: slack setup +4.07 ps at SS, hold +0.66 ps at FF in every mode, as in runs/top-signoff-2.rst; power
412.81 mW at TT on test=workload, each slice counted at the 45.58 mW of its own run (the first run read 48.18 mW,
the top's cells alone); drc 0 violations in 269 of 1,344 windows; mutants 27 of 30 caught, the same three
survivors as before; levels passed (the slice's run on this GDS says PASS). This is the top's first
complete whole run with the slices' power counted: every check passes but ir, which stays open under its
'tool:' row.

The run ended at 19:41 after 8,086 s: SIGNOFF OPEN vpk_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

CI trial
--------

``.ci/run`` in a clean clone of commit 9393e02 with an empty HOME, beside this run: 32 steps passed, and one
failed, signoff_top_layout, whose slack check's timer was killed for memory ("openroad exited with -9: no
output") while this run held about 22 GB; its routing check passed. That step's slack check run again
alone in the same clone (``--only slack -j 3``) passed: setup +4.07 ps, hold +0.664 ps, 54 of 54 items.
Later commits change documents, run records and the open-item lists only.
