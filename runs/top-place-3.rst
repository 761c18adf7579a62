Top placement with the fences released before repair
=====================================================

The second placement (runs/top-place-2.rst) left 1,945 slew misses after its repair step, among them flop outputs with 46 fF of wire and 730 ps of slew at the head of the worst paths.
The resize step's log gave the cause:

.. code-block:: text

   [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 0 um^2 for buffers and larger cells.
       final |     +0.0% |     133 |      12 |            10 |         0
   [INFO RSZ-0034] Found 1945 slew violations.

The same repair was run again on the globally placed database, once as it stood, once without the soft blockages and once without the fences.
Only the run without the fences inserted buffers (10,668 in 3,881 nets).
The fences of the spine column hold 72% to 97% of their area in members, and a full fence stops repair_design everywhere.
The fences are therefore released after global placement, which has placed their members by then.

With the fences released, the worst path moved to the compare stage (a 64-bit less-than behind the head multiplexer, -78 ps).
The reset paths from the one central reset register crossed the die in one cycle (up to 1,430 ps before the repair could buffer them), so every spine unit and row now registers the reset again beside its own registers.
Placement and repair may now also swap late cells to SLVT; synthesis still maps to RVT and LVT.

.. code-block:: text

   func   setup_wns_ps     17.6 setup_tns_ps        0.0 hold_wns_ps     -9.4 hold_tns_ps     -101.6
   cells 92187 slvt_pct 6.4 cell_area_um2 13559.2 utilization_pct 62.8

=============================================  ==========  ============  ==========
Run                                            WNS (ps)    TNS (ns)      SLVT (%)
=============================================  ==========  ============  ==========
fences kept through repair (top-place-2)       -644.4      -908          0
fences released                                -78.1       -6.7          0
local resets, SLVT allowed in repair           +17.6       0             6.4
=============================================  ==========  ============  ==========

Setup is met at placement with ideal clocks and the flow's wire estimate; hold (-9.4 ps) is left to the repair after the clock tree.
The floorplan check passes on this placement (longest chain 985 flops, widest channel 11.99 um).
