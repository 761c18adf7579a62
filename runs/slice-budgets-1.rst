Slice budgets in the eight routed contexts, and the flat view's reference
=========================================================================

Both project checks were run on the routed top of the committed flow (trial P6 of runs/top-route-6.rst,
the layout that CI builds) with the slice's routed netlist in every instance and each level's SPEF
extracted from its final database (``make flat_timing slice_budgets``, the layout tool's timer at 4 threads).

Slice budgets before (first split)
----------------------------------

The first split gave each side of the slice boundary half the period, 476 ps, with minimum delays of 0,
and the scan ports 750 ps outside in every mode. Worst pin of each instance, then the misses by group
(every mode; each group's worst margin):

.. code-block:: text

   instance               mode   corner pin              check       outside_ps budget_ps margin_ps
   gen_slice[0].u_slice   func   slow  scan_in[6]       input_max       1239.5    750.0    -489.5
   gen_slice[1].u_slice   shift  slow  scan_out[0]      output_max      1158.3    750.0    -408.3
   gen_slice[2].u_slice   func   slow  scan_in[6]       input_max       1014.6    750.0    -264.6
   gen_slice[3].u_slice   func   slow  scan_in[2]       input_max       1162.9    750.0    -412.9
   gen_slice[4].u_slice   func   slow  scan_in[7]       input_max       1028.4    750.0    -278.4
   gen_slice[5].u_slice   func   slow  scan_in[5]       input_max        900.6    750.0    -150.6
   gen_slice[6].u_slice   func   slow  wb_valid         output_max       516.8    476.0     -40.8
   gen_slice[7].u_slice   func   fast  wb_data[216]     output_min       -26.7      0.0     -26.7
   SLICE BUDGETS FAIL

   group          check        pins missed (func)   worst margin
   scan_in        input_max    39                   -489.5
   scan_out       output_max   26 (shift only)      -408.3
   sts_error      output_max    1                    -83.8
   wb_valid       output_max    2                    -74.8
   in_value       input_max     1                    -24.6
   wb_data        output_min  2019                   -30.0
   wb_addr        output_min   129                   -24.1
   wb_mask        output_min    27                   -25.0
   in_credit      output_min    1                    -15.0
   scan_out       output_min    5                    -10.1

Reading: the scan ports' figures are the chains' wires from the top's south edge, which the top gives
ten cycles outside the shift (its multicycle, proved by ``make scan_ports``) and the shift gives 10 ns,
while the slice's own constraints still counted 750 ps in every mode. The functional misses are the
outside paths of a few rows (up to 559.8 ps on sts_error), and for hold the spine's capture registers,
which sit up to 30 ps behind the slice's own mean clock arrival, so that the outside needs the slice's
outputs held past that mean.

The slice alone (its routed netlist and SPEF, mission constraints, the layout tool's timer) keeps, at the first split:
output setup slack 183.0 ps or more (wb_data the least), input setup 214.5 ps or more, output hold 36.3 ps
or more on wb_data, wb_addr and wb_mask, 43.6 on in_credit, 45.9 on the status outputs, 28.8 on scan_out.

Split that sign-off now holds
-----------------------------

The slice's sign-off modes (func, mbist, shift) now take a second split; the flow and abstract modes keep
the first, to which the layout was built, so the layout and the slice's views are unchanged:

.. code-block:: text

   ports              outside max            inside     output hold (outside min)
   inputs             520 ps                 402 ps     -
   outputs            580 ps                 342 ps     -32 ps (held 32 ps past the mean)
   scan inputs        9318 ps (10 cycles)    172 ps     -
                      9798 ps (shift)
   scan outputs       as scan inputs         172 ps     -15 ps

In the mission and memory-test modes the scan ports get the top's ten-cycle multicycle (setup 10, hold 9),
with the top's reason. The budget check now counts an output's outside from its capture edge under a
multicycle (the cycles taken from the slice's own required time at the port), and its bad-input run plants
a cut budget on each scan direction (900 ps on the scan inputs in shift, 700 ps on the scan outputs under
the multicycle); both plants fail, as they must.

After (same layout, commit e24481d):

.. code-block:: text

   instance               mode   corner pin              check       outside_ps budget_ps margin_ps
   gen_slice[0].u_slice   func   fast  wb_data[216]     output_min       -30.0    -32.0       2.0
   gen_slice[1].u_slice   func   fast  wb_data[237]     output_min       -29.6    -32.0       2.4
   gen_slice[2].u_slice   func   fast  wb_addr[13]      output_min       -18.5    -32.0      13.5
   gen_slice[3].u_slice   func   fast  wb_mask[1]       output_min       -17.4    -32.0      14.6
   gen_slice[4].u_slice   func   fast  wb_mask[1]       output_min       -25.0    -32.0       7.0
   gen_slice[5].u_slice   func   fast  wb_data[33]      output_min       -26.3    -32.0       5.7
   gen_slice[6].u_slice   func   fast  scan_out[1]      output_min       -10.1    -15.0       4.9
   gen_slice[7].u_slice   func   fast  wb_data[216]     output_min       -26.7    -32.0       5.3
   SLICE BUDGETS PASS

The slice's scan_en pin is untimed in every mode (case analysis holds it), which the check lists.
The slice's whole sign-off at the second split is runs/slice-signoff-3.rst.

Flat timing: which mean the port budgets count from
---------------------------------------------------

Read flat, the top's constraints took their mean clock arrival over every register, the slices' included,
whereas the top's sign-off, with the slices as macros, counts the top's own registers. The port budgets
are the top's, and its port registers are the spine's, so the flat check now sets the port delays again
against the top register nearest the top registers' own mean (15,754 registers) and fails if any delay
still counts from the former reference. Results (``make flat_timing``, commit ec86f00):

.. code-block:: text

   before (mean over all registers, reference inside gen_slice[2])
   func  slow setup wns_ps      6.2 tns_ps        0.0 boundary_wns_ps    162.8 worst rsp_data[23]
   func  fast hold  wns_ps    -19.4 tns_ps   -14108.1 boundary_wns_ps      4.2 worst u_accept.port_entry[535]$_DFF_P_/D
   after (mean over the top's registers)
   func  slow setup wns_ps      4.9 tns_ps        0.0 boundary_wns_ps    162.8 worst u_accept.port_entry[483]$_DFF_P_/D
   func  fast hold  wns_ps      1.5 tns_ps        0.0 boundary_wns_ps      4.2 worst u_accept.port_entry[535]$_DFF_P_/D
   mbist slow setup wns_ps      4.9 tns_ps        0.0 boundary_wns_ps    162.8 worst u_accept.port_entry[483]$_DFF_P_/D
   mbist fast hold  wns_ps      1.5 tns_ps        0.0 boundary_wns_ps      4.2 worst u_accept.port_entry[535]$_DFF_P_/D
   shift slow setup wns_ps   8572.9 tns_ps        0.0 boundary_wns_ps   8572.9 worst gen_slice[0].u_slice/u_queue.g_entry[3].value[33]$_DFFE_PP_/SI
   shift fast hold  wns_ps      1.5 tns_ps        0.0 boundary_wns_ps      4.2 worst u_accept.port_entry[535]$_DFF_P_/D
   FLAT TIMING PASS

These agree with the top's sign-off on the same layout (setup +4.07 ps on req_lane_value[483] at SS,
hold +0.66 ps at FF). The fault run (a 700 ps shift clock, and a missing slice SPEF) still fails.
