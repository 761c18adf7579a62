Grid over the spine column, threshold swap on the routed top, scan ports outside the shift
=========================================================================================

Three changes after the top's first whole sign-off (runs/top-signoff-1.rst), each tried on a layout of its own
in a scratch build at 8 threads before it was committed.

The port registers' clock: a reading corrected
----------------------------------------------

runs/top-signoff-1.rst read the request inputs' setup miss as the accept stage's port registers clocked about
83 ps before the reference register at the mean arrival. That compared the reference register's late arrival
(582 ps, with the 5% late derate) against the port register's early arrival (500 ps, with the 5% early derate).
Timed again on the same routed database with sign-off's SS parasitics, one corner loaded (the layout tool's timer,
late arrivals of every register's clock pin), the groups read:

.. code-block:: text

   mean clock arrival (midway, all top registers)   543.7 ps
   port registers of the request inputs (1,427)     late 575.4 to 586.5 ps, mean 580.6
   registers that drive output ports (376)          late 575.1 to 586.7 ps
   accept 580.8, compare 594.9, dispatch 576.3, select 581.5, rows 587.3 (late means)

So the port registers sit within a few ps of the others; the 82 ps are the derates on about 550 ps of
insertion delay, on both sides of a path that starts at an input port and so gets no reconvergence credit.
The same derates cost hold at FF (the reference register's early arrival against the port register's late
one), which is why hold repair put delay cells on the request inputs. On the worst input
(req_lane_value[87]) sign-off's figures were: port 61.7 ps, input buffer 107.4 ps (13.4 fF of wire),
delay cell HB4xp67 127.0 ps at SS; hold at FF +57.4 ps with the delay cell in.

Grid (commit 13b6fae)
---------------------

The grid now has M7 straps at its 10.8 um pitch over the whole block, with the pitch's offset chosen so that
one pair stands in the middle of the spine column, and M6 straps across the column beside the slices. The
first grid kept both out of the column and M7 off the slices' inner 30 um.

Trial P1 (that grid, flow otherwise as committed at 19041a5): global routing's congestion total 21,917
(19,173 before); detailed routing ended with no violation after 20.8 minutes. Sign-off
(``--only ir,slack``, run so_b1):

.. code-block:: text

   drop/VDD: 1.1189 % (at most 2.2), 7.83 mV at clkbuf_6_5__f_clk (155.088, 144.99)
   drop/VSS: 1.0184 % (at most 2.2), 7.13 mV at clkbuf_6_5__f_clk (155.088, 144.72)
   setup/func/SS: -0.14629 ns, scan_in[44] to gen_slice[3].u_slice/scan_in[4]; 56 of 32384 endpoints miss
   hold/func/FF: -0.001956 ns; 10 of 32384 endpoints miss

The first grid's drop was 16.6% (VDD) and 17.3% (VSS). The drop map (20 um bins) peaks at 7.8 mV in the
column beside the third row and stays under 7.5 mV in the head band.

Of the 56 setup misses, 24 were scan inputs climbing the column from the south edge into the upper rows'
slices (to -146.3 ps): the ECO stage's repair could not route new repeaters in the column for them, and its
rounds, which follow the worst slack, then did nothing for the other 26 (accept to compare, to -52.8 ps).

Threshold swap in the ECO stage (commits 6e7c641, 32c53c7)
----------------------------------------------------------

flow/scripts/vt_swap.tcl gives each cell on a path under the setup margin its SLVT flavour (same outline and
pins, so no wire moves), and steps a cell back (SLVT to LVT where it was RVT, else to its own flavour) where a
hold miss then runs through it. The ECO stage runs it before the layout tool's repair of routed timing.

On the first routed top (the layout of runs/top-signoff-1.rst), with sign-off's own SS and FF parasitics read
into one session: setup -98.8 to -17.5 ps, hold -6.9 to -1.9 ps, 2,858 cells to SLVT and 20 to LVT. Swapping
the delay cells too without the step back cost 8.1 ps of hold at FF; leaving the delay cells out left the
request inputs at up to -69.5 ps. With the flow's own extraction, swap and repair took that layout from
-106.3 to +4.3 ps of setup and from -5.7 to +2.5 ps of hold.

Scan ports outside the shift (commit 76742dc)
---------------------------------------------

The scan inputs reach nothing but scan flops' SI pins (``make scan_ports``: all 80 reach one SI pin each,
through the slices' scan inputs for 64 of them), so with scan_en held at 0 they are never taken in the
mission and memory-test modes. Their paths and those to the scan outputs get ten cycles there and in the
flow's constraints, as scan_en's did; hold stays on the same edge, and the shift mode times them at 10 ns.
Sign-off's early run passes sdc, constrained and exceptions with them (its note lists them as needing the
project's proof, which ``make scan_ports`` is).

Trial P2: the committed flow (76742dc)
--------------------------------------

.. code-block:: text

   after the tree (flow estimate)    setup +4.2 ps, hold +1.9 ps
   global route                      congestion total 23,421; tightest gcell 145% near (155.0, 98.0)
   detailed route                    26,202 16,904 14,920 11,909 18,916 5,043 30 0 violations, 7.5 minutes
   ECO stage, before                 setup -129.8 ps, hold -3.6 ps, TNS -9,399.2 ps (flow's extraction)
   threshold swap                    3,134 cells to SLVT, 1 to LVT, 1 stepped back; setup +0.1, hold -3.7
   repair of routed timing           setup +7.5 ps, hold +5.2 ps; pins at or over a limit 11,476 to 443

Sign-off on P2 (``--only slack,clocks``, run so_b2): setup at SS +1.6 ps (none missing), hold at FF -5.7 ps on
151 ends, all port inputs (115 request values, 34 request indexes, one lane valid, rsp_ready); those ends had
about 80 ps of setup slack at SS. The ECO stage had read +5.2 ps of hold: it had read the constraints before
its extraction, so the register nearest the mean clock arrival, from which the port budgets count, was
picked on bare wires. Read again on the extracted wires, the same database gave -3.9 ps for the worst of them
in the flow's two-corner view (-11.2 ps with the reference picked on bare wires). A clean clone under CI of
commit 76742dc gave the same figures (hold -5.747 ps on req_lane_value[669]), 28 CI steps passed, 0 failed.

The same run's clocks check passed, 15 of 15 items (the built tree, clock-pin slew, and the port registers
within the port window of the mean at every corner), after 11,886 s, most of it in the clock-arrival audit of
each mode. The ECO stages of the later trials change no clock net.

Trial P3 (commit 68d5bb5: constraints read again after the extraction and after the swap): the swap stepped
296 cells back for hold (2,470 to SLVT, 75 to LVT), and swap and repair ended at setup +0.8 ps and hold +1.5 ps
on the stage's own extraction. Sign-off (``--only slack``, run so_b3): hold at FF +0.7 ps, setup at SS -3.8 ps
on two ends (u_select.gen_slice[6].update[7] to gen_row[3].u_row.slice_in_value[7], a chain of twelve
RVT buffers down the column; gen_row[1].u_row.retire[1] to u_config.gen_retired[3].count[31], -1.7 ps), where
the stage's extraction had read +6.3 and +7.8 ps on the same database.

Trial P4 ran the swap once more after the repair, at the same 10 ps margin: it found nothing to swap, since
the stage's own view had those two ends above the margin. So the last swap takes 15 ps more margin.

Trial P5 (last swap with 25 ps of margin) again swapped nothing. The cause: the swap passed its margins in
seconds (1e-11) where the timer's commands take the library's unit, ps, so every pass took only paths that
missed setup, and stepped back only where hold missed. A fresh session on the P5 database found 0 paths
under 25e-12 and 1,409 under 25.

Trial P6 (commit 8ed0eaf, margins in ps; flow otherwise as committed at 0e86e96): the first swap took 2,906
cells to SLVT and 277 to LVT and stepped 1,208 back (setup -129.8 to -34.2 ps, hold -5.9 to -5.7 ps); the
repair of routed timing reached setup +0.5 ps and hold +1.8 ps; the last swap ended at setup +4.7 ps and
hold +1.2 ps on the stage's own extraction (3,015 cells to SLVT, 702 to LVT over both passes).

Sign-off on P6 (``--only slack``, run so_b6), every mode and corner, none missing:

.. code-block:: text

   func/mbist SS  setup +0.004070 ns  req_lane_value[483] to u_accept.port_entry[483]   hold +0.010342 ns
   func/mbist TT  setup +0.103515 ns                                                    hold +0.008961 ns
   func/mbist FF  setup +0.147723 ns                                                    hold +0.000664 ns  req_lane_value[535] to u_accept.port_entry[535]
   shift          setup +8.586590 ns (SS)                                               hold +0.000664 ns (FF)
   fail pending/setup/*/SS: nothing fails under the pending row vpk_top:slack:setup/*/SS: remove the row

The row went (commit c4c93d4). SLVT share after the ECO stage: 12,610 of 103,679 cells (12.2%; fillers, taps
and the slices not counted), against 32%.

The project's checks on P6 (scratch build, same make targets):

.. code-block:: text

   func  slow setup wns_ps      6.2 tns_ps        0.0 boundary_wns_ps    162.8 worst rsp_data[23]
   func  fast hold  wns_ps    -19.4 tns_ps   -14108.1 boundary_wns_ps      4.2 worst u_accept.port_entry[535]$_DFF_P_/D
   mbist slow setup wns_ps      6.2 (as func)
   shift fast hold  wns_ps    -19.4 (as func)
   SCAN PORTS PASS: 80 top scan inputs reach 80 SI pins and nothing else, through the slices' 8 scan inputs
   SLICE BUDGETS FAIL: worst per kind
     gen_slice[0] func  slow  scan_in[6]    input_max   1239.5 against 750.0
     gen_slice[1] shift slow  scan_out[0]   output_max  1158.3 against 750.0
     gen_slice[6] func  slow  wb_valid      output_max   516.8 against 476.0
     gen_slice[7] func  fast  wb_data[216]  output_min   -26.7 against   0.0

Flat timing's hold miss is on the same request input that sign-off passes at +0.66 ps: the flat check counts
the slices' registers into the mean clock arrival, which moves the reference of the port budgets. The slice
budgets now fail on the scan ports by far more than before, since the top no longer repairs their paths
against one cycle; the slice's own mission constraints still budget them, and they should follow the top's.

Not run on P6: a whole sign-off (the clocks check took 3.3 hours on P2,
and DRC took 110 minutes for 151 of 269 windows in the last whole run), nor the ir check (its grid is P1's).

Rows in runs/runs.csv: top-grt-19 and top-drt-5 (P1), top-eco-3 (P2), top-eco-4 (P3), top-eco-5 (P6).

CI in a clean clone of commit c4c93d4 (empty HOME): 29 steps passed, 0 failed; its ECO stage ended at setup
+4.7 ps and hold +1.2 ps, as in P6, and its signoff_top_layout step (routing and slack) passed with nothing
listed. Later commits change documents and the run record only.
