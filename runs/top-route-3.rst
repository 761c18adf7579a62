Top global routing: what filled the spine column
================================================

The runs of runs/top-route-2.rst left the top's global routing overflowing along the spine column.
This record reads the clock-tree database of those settings net by net, names what filled the column, and gives the changes that made the top route globally.
Each run is ``make grt_top`` (floorplan, placement, clock tree and global routing at 8 threads); the figures are the router's final congestion report and the flow's slack after the tree.

What the column held
--------------------

Each row's stretch of the column (13.1 um by 73.5 um between the slices' halos) was read for the nets with a pin inside it and one outside, each traced through its buffers to the register or pin that drives it.
In the first row's stretch on the database of top-grt-7, 4,574 net segments crossed the stretch's edge, against 1,088 tracks that the router counts there:

- Most were buffers and the combinational cells behind them, not the row's own wires: about 2,000 cells of the select stage's and the configuration's logic, and 470 dispatch registers, stood in the first two gaps between rows, and every one of their nets ran up the column to the head band.
  The head band was 55% full; the global placer's density spreading had pushed these cells from the head control fence, which stands over the column's top, down the column into the open gaps.
- The fences held a row's registers and two levels of the logic in front of them. The third level of the merge multiplexers, and the inverters between each transport register and its slice pin, had no fence; the placer left many of them over the slices, and legalization then put them in the column, the nearest free rows.
- Repair buffers on nets from the head to the lower rows' transport registers stood in the column, on the straight line between the two, and tied those nets to the column's vertical tracks.

Changes
-------

In the order tried; every run keeps the changes before it.

========================================================================  ==========  ============  ===========  ======================
Run                                                                       Congestion  Max of         Die over     Slack after the tree
                                                                          total       capacity       capacity     setup / hold (ps)
========================================================================  ==========  ============  ===========  ======================
top-grt-7 (runs/top-route-2.rst)                                          153,370     1151%         18%          +4.3 / +0.3
gaps and column closed to global placement outside the fences (grt-10)    528,252     2829%         23%          +19.5 / +8.1
fences take the logic in front of a register eight levels deep (grt-11)   210,653     952%          18%          +14.2 / +4.5
repair buffers with no pin in the column moved beside it (grt-12)         199,703     815%          19%          +17.2 / +6.3
fences take the cells that a member drives alone; buffer chains           56,906      142%          11%          +11.4 / +3.8
followed to their ends before a move (grt-13)
========================================================================  ==========  ============  ===========  ======================

- grt-10: hard placement blockages over the gaps and the column outside the row fences, for global placement only, and the fences made exclusive there. The head's logic stayed in the head, but the merge multiplexers' third level went to the foot band, and row 3's stretch overflowed.
- grt-11: a fence takes every cell that drives only its members, up to eight levels deep.
- grt-12: after each repair before routing, a buffer in the column whose net has no pin in the column is moved to the nearest band beside it (a gap, the head or the foot), 4 um from the column's edge (flow/vpk_top/evict.tcl). Only 210 moved, since most sat in chains of buffers.
- grt-13: a fence also takes the cells that a member drives alone (every load a member or a slice pin), which brought the inverters to the slice pins into the transport fences (187 a row), and the move follows chains of buffers to their ends (2,406 moved after placement, 272 after the tree).
  The router then reported 11% of the die over capacity, at most 142% near the foot end of the column, with 0.4 tracks short per crowded gcell, and finished global routing without an error.

Repair after global routing
---------------------------

In grt-13 the flow's repair after global routing then buffered 101,547 of the 104,327 nets (110,122 buffers, +12.1% area), most of them for margins that no limit asks for: 48,316 nets that met their limits too narrowly for what routing may add, and 35,369 nets over the slices.
That run was stopped. The timing after the tree meets (+11.4 ps setup, +3.8 ps hold on the flow's estimate), so the top's flow now skips that repair (SKIP_INCREMENTAL_REPAIR), and whatever the routed top misses is mended by a scripted ECO on the routed database.
