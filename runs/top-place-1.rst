Top placement at 952 ps
=======================

The top was placed at full size with the slice's abstract and SS and FF timing views, scan flops swapped in after the floorplan and 16 spine chains stitched after global placement, with setup repair at ideal clocks after detailed placement.
It misses the clock by far.
From ``build/vpk_top/placed_timing.txt``:

.. code-block:: text

   func   setup_wns_ps  -1382.5 setup_tns_ps -1467479.4 hold_wns_ps     -7.4 hold_tns_ps      -71.3
   cells 111416 slvt_pct 0.0 cell_area_um2 16303.5 utilization_pct 65.2

The cause is mostly in the logic, not the floorplan.
Three paths run through more than one pipeline stage without a register:

- The accept stage's skid load (``u_accept.skid_entry``) depends on the compare and survive result of the same cycle, so port registers feed the 64-bit compares, the survive logic and back into the skid enables in one cycle (``u_accept.port_value[321]`` to ``u_accept.skid_entry[1][69]``).
- The write-back take handshake is combinational from the foot through all four rows (``can_load = !merge_valid | down_take``), so ``gen_row[0].u_row.merge_valid`` reaches ``gen_row[1].u_row.turn[0]`` by way of the foot, across about 330 um.
- The select stage does the credit check, the lowest-position priority and the 16:1 mux of 87 bits in one cycle (``u_select.gen_slice[*].has_credit`` to ``u_select.gen_slice[*].update``).

Two more cross the die by design: the window base is read by the foot's adder from the head (fenced beside the adder as a stop-gap), and the slices' scan outputs reach the south ports from up to 330 um away with 208 ps left after the slice's own 284 ps.

The floor plan was changed in these steps, each judged at placement:

===============================================================  ============  ==============
Change                                                           WNS (ps)      TNS (ns)
===============================================================  ============  ==============
first placement, trial slice outline, no repair                  -779          -375
setup repair after detailed placement, multicycle on scan_en     -479          -150
accept and select fences, soft blockages in the row gaps         -305          -121
real slice abstract, die widened to the aspect ratio             -1083         -1065
soft blockages beside the slice columns, chains stitched after   -604          -422
global placement
===============================================================  ============  ==============

The last rows vary by several hundred ps from one netlist or setting to the next.
The global placer's routing estimate puts the top 5% of the head band at 2.5 to 3 times its capacity, and the routability mode then spreads cells into the foot and the side strips, which breaks the paths above into wires of 400 um.
Turning it off (-1407 ps), a head band of 80 um (-1935 ps) and cutting the rows beside the slices (-2690 ps) were each tried and did not help.
The spine column is 74% full with the rows' registers and their enable muxes, so buffers on the column's long wires are legalized into the head or the foot.

Not run: clock tree, routing, sign-off timing and drop analysis.
Early sign-off, with a trial configuration that names the slice's views and the three modes, passed lock, placement (taps), constrained and exceptions, and failed sdc on the clock's driver and on the derate of the slice instances.
