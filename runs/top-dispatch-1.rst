Top layout with one dispatch slot for each lane position and slice
==================================================================

The spine's dispatch stage now holds one slot for each lane position and slice (128 slots of 85 bits at 8 slices), so that a lane waits only for its own slice (plan, Spine pipeline).
That adds about 8,000 registers to the spine (23,746 in all, 24 scan chains of 989 or 990) and a 16:1 multiplexer over each slice's own slots.
Each trial below is ``make gds_top`` at 8 threads on the slice of the same build (unchanged), with the top's figures from the flow's own reports and, at global route and after detailed routing, from a timing of the flow's constraints at SS on the router's and on extracted parasitics.

Trial 1 (commit e999481): slot data behind clock gates
-------------------------------------------------------

Each slot's data loaded through a clock gate whose enable came from registers alone (lane valid, slice number, slot valid, grant).
After the tree the flow read +7.0 ps of setup and +9.1 ps of hold, but the 128 gated branches split the head's clock tree: at global route the slots' gates stood at 358 ps of clock latency against 662 ps at the select registers that drive their enables, and registers in the head band were clocked from 548 to 691 ps.

.. code-block:: text

   u_dispatch.gen_slice[7].gen_slot[13].u_gate.u_icg/ENA   -187.4 ps   (gate clock 358.2 ps, launch 662.3 ps)
   u_select.gen_slice[7].update[69]/D                       -164.0 ps
   u_compare.stage_later_smaller[116]/D                     -158.5 ps
   hold at FF, u_dispatch.gen_slice[2].gen_slot[0].entry[24]/SI   -85.1 ps
   total negative setup slack                               -47,840 ps

The hold repair after the tree had already added about 17,500 cells (122,327 against 104,845 placed).
The run was stopped in detailed routing.

Trial 2 (commit 0dd3879): slot data through multiplexers
---------------------------------------------------------

The slots load through a multiplexer whose select waits on registers only, and only the valid bit waits on the vector's back-pressure.
The select stage's choice register holds the slice's credit, so it is the grant itself, and it takes the vector's back-pressure at its last multiplexer.
Synthesis gave 85,773 cells (14,210 um2) against 74,310 (12,541 um2) in trial 1; placed utilization 79.4%.

.. code-block:: text

   after the tree    setup -55.8 ps  (u_config.state, reset and packet logic)   hold +6.3 ps
   global route      overflow 4,869 tracks; detailed routing 0 violations
   eco before: worst slack max -127.2, worst slack min -0.4, tns max -11509.2
   eco swapped: worst slack max -45.8, worst slack min -3.9, tns max -567.7
   eco repaired: worst slack max 10.6, worst slack min 5.2, tns max 0.0
   eco after: worst slack max 12.1, worst slack min 5.1, tns max 0.0

On the routed database before the ECO stage the misses were spread over the head band: accept to compare (134 ends, -127.2 ps), configuration to configuration (59 ends, -99.0 ps, the flush completion), compare to configuration (-69.2 ps) and select to select (-31.8 ps).
On the last, each choice bit in the select fence above the spine column reached its slice's slots across the head band through nine buffers (460 ps).

Trial 3 (commit 56ffcaf): select unfenced, back-pressure by lane
-----------------------------------------------------------------

The select stage was taken out of the fence above the column, and the back-pressure was written as one held flag per lane (from registers) and the survivors at the last gate.

Synthesis gave 86,036 cells (14,236 um2); placed utilization 79.3%.

.. code-block:: text

   placed            setup -26.3 ps (select multiplexers into the update registers)   hold -10.9 ps
   after the tree    setup -40.3 ps, total -981.7 ps                                   hold +0.5 ps
   global route      overflow 10,160 tracks; detailed routing 0 violations
   eco before: worst slack max -120.8, worst slack min 0.1, tns max -12634.3
   eco swapped: worst slack max -35.7, worst slack min -0.6, tns max -489.0
   eco repaired: worst slack max 10.4, worst slack min 5.2, tns max 0.0
   eco after: worst slack max 11.8, worst slack min 5.1, tns max 0.0

The routed result is within 0.3 ps of trial 2 and the ECO stage needs fewer threshold swaps (1,480 cells to SLVT against 6,043), while global routing's overflow doubled, all of it absorbed by detailed routing.
Trial 3 is the layout that the make targets build, and its whole sign-off is the run dispatch-signoff-1 (runs/runs.csv).

Not done: no trial placed the slots in a region of their own or moved the compare stage, and the figures of trials 1 and 2 other than the ECO stage's come from the flow's estimates and the timing named above, not from sign-off.
