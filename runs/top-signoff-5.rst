Whole sign-off of the reshaped top
==================================

``signoff run signoff/vpk_top.toml --record --out build/signoff_top`` on the build that the make targets of commit 2f2c278 make on this machine (slice of commit efb2495 with its whole run, SIGNOFF PASS, runs/slice-outline-2.rst), started at 00:37 and ended at 01:50 (about 4,400 s).
The project's checks ran beside it on the same build.
signoff/pending then held only the ir row of the first top; the rows for the two failed checks were added after the run.

Verdict and checks
------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  bench        15 of 15 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  crossings    4 of 4 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  grid         7 of 7 items passed, 485 s
   PASS  macros       7 of 7 items passed, 512 s
   PASS  gatesim      24 of 24 items passed, 542 s
   PASS  rtl          7 of 7 items passed, 635 s
   FAIL  electrical   16 of 19 items passed, 756 s
   PASS  parasitics   3 of 3 items passed, 759 s
   FAIL  slack        51 of 54 items passed, 767 s
   PASS  corners      14 of 14 items passed, 770 s
   PASS  lvs          7 of 7 items passed, 850 s
   PASS  power        3 of 3 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 920 s
   OPEN  ir           0 of 2 items passed, 1218 s
   PASS  routing      5 of 5 items passed, 1317 s
   PASS  drc          3 of 3 items passed, 1941 s
   PASS  exceptions   3 of 3 items passed, 4184 s
   PASS  clocks       15 of 15 items passed, 4185 s
   PASS  constrained  26 of 26 items passed, 4186 s
   PASS  sdc          29 of 29 items passed, 4188 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not co
   SIGNOFF FAIL vpk_top (not signed off): 26 passed; failed: slack, elect

Figures
-------

.. code-block:: text

   slack       setup +15.4 ps at SS (every mode), hold -2.5 ps at FF on 6 of 32,384 endpoints (7.5 ps in all)
               gen_slice[6].u_slice/wb_data[30] to gen_row[3].u_row.gen_side[0].fields[34]$_DFFE_PP_/D
   electrical  slew at SS over 320 ps on 3 pins: _091802_/B2 371.3 ps, _074189_/A 366.1 ps,
               gen_row[1].u_row.slice_in_index[13]$_DFF_P_/D 345.1 ps
   clocks      port registers within 21.1 ps of the mean clock arrival (at most 47.6), 0 of 2,093 over;
               clock slew 46.4 ps at TT; mean clock arrival 485.2 ps SS, 362.1 ps TT, 289.5 ps FF
   ir          4.1854% VDD at gen_slice[7], 3.9319% VSS at gen_slice[2] (open under its 'tool:' row, runs/top-ir-2.rst)
   power       416.49 mW at the workload, each slice at the 46.09 mW of its own run
   goals       die 101,001.6 um2 (at most 102,000), slice atomics 1000 a kcycle, MBIST 1,949 cycles
   mutants     27 of 30 (90%), control 19 of 20 (95%)
   coverage    99.25% lines, 98.47% branches
   drc         0 violations of the deck's judged rules
   levels      the slice's whole run on this GDS and RTL says PASS
   cells       71,076 synthesized in the spine, 215,312 over both levels; 108,154 placed in the top, 11.2% SLVT

The ECO stage's own extraction read setup +16.0 ps and hold +4.2 ps on this layout (``build/vpk_top/eco.log``); sign-off read +15.4 ps and -2.5 ps.
Its hold target of 5 ps is therefore about 7 ps short of sign-off's reading on the write-back outputs, where the slice's timing view gives the launch.
The three slews are on nets that the layout made long: a slice's write-back output to the merge strip of the row below it, and two buffers that the flow moved 24 um from the spine column while their loads stand across it.
The fix for both belongs in the ECO stage on the routed database: a hold target raised by the measured gap, and the slew limit kept with a margin. That build and its whole run were not made in this pass.

The three surviving mutants are those of runs/mbist-faults-1.rst: two keep one slice's valid bits across the start of a memory test, which no sequence at the top's ports shows and the slice's own bench catches, and one inverts the clock of a slice's collar-select register, which moves the collar select's change by half a cycle; no bench run shows it.
