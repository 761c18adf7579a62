Slice sign-off after the scan budgets
=====================================

The slice's scan ports now keep 172 ps inside the slice (plan, Budgets), and the SRAM models find an injected fault by whole names of its path.
The slice was taken from synthesis to GDS again at those constraints and signed off whole on the RTL of commit 0e1894c.
The first run failed only in ``record``, because the setup slack had moved from 31.6 ps to 4.1 ps with the new scan budgets; runs/signoff.csv now holds the new figures, and the second run passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  macros       11 of 11 items passed, 22 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  crossings    4 of 4 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  electrical   19 of 19 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 84 s
   PASS  corners      14 of 14 items passed, 90 s
   PASS  slack        54 of 54 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 105 s
   PASS  routing      5 of 5 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  rtl          6 of 6 items passed, 238 s
   PASS  bench        15 of 15 items passed, 246 s
   PASS  drc          3 of 3 items passed, 382 s
   PASS  gatesim      24 of 24 items passed, 383 s
   PASS  exceptions   3 of 3 items passed, 396 s
   PASS  clocks       15 of 15 items passed, 396 s
   PASS  constrained  26 of 26 items passed, 396 s
   PASS  sdc          29 of 29 items passed, 396 s
   PASS  power        3 of 3 items passed, 442 s
   PASS  mutants      2 of 2 items passed, 443 s
   PASS  ir           2 of 2 items passed, 464 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vpk_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The worst setup path runs from ``scan_in[1]`` to ``port_value[30]`` (4.1 ps at SS) and the worst hold path from ``scan_in[2]`` to a write-back data register's scan input (1.6 ps at FF), both through the scan inputs' 172 ps.
Every functional path keeps more.
Port registers lie within 6.7 ps of the mean clock arrival at every corner, clock slew is 36.7 ps at TT, and the static drop is 0.67% on VDD and 0.45% on VSS.
Hold inside the slice reads a few picoseconds worse in flat timing than alone, so the scan-input hold margin is checked again there (``make flat_timing``) once the top is routed.
