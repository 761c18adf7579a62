Slice sign-off at the second budget split
=========================================

The slice's sign-off modes take the budget split that the eight routed contexts measured
(runs/slice-budgets-1.rst): 520 ps outside before inputs, 580 ps after outputs, outputs held 32 ps past
the mean clock arrival, and the scan ports keeping 172 ps inside in every mode (ten cycles in the mission
and memory-test modes, 9,798 ps outside in the shift). The layout is the one signed off in
runs/slice-signoff-2.rst, unchanged: its flow and abstract modes keep the first split.

Whole run, ``signoff run signoff/vpk_slice.toml -j 4 --record`` on the checkout of commit e24481d, beside
the top's whole run (hence the longer times):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 13 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  lvs          7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  crossings    4 of 4 items passed, 175 s
   PASS  rtl          6 of 6 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 231 s
   PASS  electrical   19 of 19 items passed, 231 s
   PASS  slack        54 of 54 items passed, 232 s
   PASS  corners      14 of 14 items passed, 232 s
   PASS  power        3 of 3 items passed, 513 s
   PASS  routing      5 of 5 items passed, 606 s
   PASS  bench        15 of 15 items passed, 607 s
   PASS  macros       11 of 11 items passed, 620 s
   PASS  ir           2 of 2 items passed, 637 s
   PASS  clocks       15 of 15 items passed, 702 s
   PASS  constrained  26 of 26 items passed, 702 s
   PASS  exceptions   3 of 3 items passed, 702 s
   PASS  sdc          29 of 29 items passed, 702 s
   PASS  coverage     3 of 3 items passed, 731 s
   PASS  gatesim      24 of 24 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  mutants      2 of 2 items passed, 1116 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vpk_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures were written to runs/signoff.csv: exceptions 9 (5 before), multicycles 19, excepted endpoints
64 (0 before), with setup slack unchanged at 4.1 ps (scan_in[1] to port_value[30]'s SI pin, through the
scan inputs' 172 ps, in every mode). Hold is 1.6 ps at FF (scan_in[6] to a queue entry's SI pin). With
the outputs held 32 ps past the mean clock arrival, output hold reads 18.4 ps at FF (wb_data[8]) and
42.4 ps at TT (wb_addr[4]); output setup 28.4 ps at SS (scan_out[3]). The port registers lie within
6.7 ps of the mean clock arrival at every corner; clock slew is 36.7 ps at TT, the static drop 0.67% on
VDD and 0.45% on VSS.
