Top clock tree and first global route
=====================================

The slice's scan ports had 446 ps inside the slice like its other ports, and the first tree at the top (run top-cts-1) left the upper rows' chains 31 ps short at the top's south-edge scan ports.
The slice now keeps 172 ps for its scan paths (plan, Budgets), which took the slice's clock-to-``scan_out`` arc from 527 to 302 ps at SS.

The tree on the placement with that slice (run top-cts-2) met the port registers' skew, but repair left two groups of misses:

.. code-block:: text

   func   setup_wns_ps    -75.4 setup_tns_ps     -932.0 hold_wns_ps     -2.9 hold_tns_ps       -2.9
   u_dispatch.gen_position[12].u_dispatch_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1083.37 1158.74  -75.37 (VIOLATED)
   u_compare.stage_later_smaller[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1405.95 1448.13  -42.18 (VIOLATED)

The dispatch gates' enables wait on the back-pressure of the whole vector, which spreads over the head band, while the gates are clocked at 208 ps and their registers at 562 ps.
A tree built with 80 ps of useful skew gave the same figures.
The dispatch and staging registers therefore load through multiplexers now (plan, Clock gating).

A global route of that tree's database failed with congestion:

.. code-block:: text

   [WARNING GRT-9012] 29% of the die asks for more than detailed routing can fill, up to 3255% near (155.0, 52.4) um.
   [WARNING GRT-1285] 5428 nets must cross the edge of the area from (142.5, 12.5) to (155.6, 86.1) um, but at these settings the router counts 1091 tracks across it

The congestion lay along the whole spine column, worst beside the last row and the foot.
Of the nets that cross the last row's stretch of the column, most are repair buffers on nets of the rows' own registers (``fields``, ``merge_data``, ``slice_in_value``), so the rows' registers had been pushed along the column, out of their rows, when the placement was legalized.
The column's fences held 72% to 97% of their area in registers before any repair.
Each row's fence now also takes the nearer half of the gaps above and below the row, out to the slices' outer edges, and the last row shares the top 6 um of the foot band beside the column; the soft blockages in the gaps are gone.
