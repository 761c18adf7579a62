Slice routing and the first sign-off run
========================================

The slice was routed on M2 to M6 from the repaired tree, filled, streamed to GDS with the platform's layer map and run through the whole sign-off.

Global routing with the stock layer adjustment of 25% left 29 gcell edges over their adjusted capacity, and 17 after the repairs that follow it, all at the west and east edges of the inner data stack.
Over a data macro M2 and M4 are blocked, so M6 is the only horizontal layer that crosses it, and the power straps take part of its tracks.
M6 carries no pins in the slice, so it was given an adjustment of 10%.
The overflow fell to one edge by one track, on which the router reports free tracks, and detailed routing converged in seven iterations with no violation in both runs.

.. code-block:: text

   [INFO GRT-9010] 29 gcell edges exceed the adjusted capacity by 29 tracks; all have free tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The sign-off run on that layout passed placement, grid, routing, DRC, LVS, slack, clocks and electrical.
It failed two layout items and one configuration item:

.. code-block:: text

   fail drop/VDD: 0.85343 % (at most 0.8), 5.97 mV at u_tag_ram.u_macro (50.191, 3.696)
   fail drop/VSS: 0.87829 % (at most 0.8), 6.15 mV at u_tag_ram.u_macro (50.191, 3.312)
   fail input_delay/func: in_flush, in_index[0], in_index[10] and 107 more: no [[timing.port]] gives input_ns

The port budgets are the project's own for the slice, so the configuration now states them (476 ps against the mean arrival each way, ``BUFx2_ASAP7_75t_R`` drivers, 10 fF loads).
The drop is treated in the run slice-tag-grid.

=============================  ===============  ===============
Figure                         M6 at 25%        M6 at 10%
=============================  ===============  ===============
global-route overflow (edges)  17               1
router violations              0                0
setup WNS, SS, sign-off (ps)   38.7             not run
hold WNS, FF, sign-off (ps)    12.1             not run
=============================  ===============  ===============
