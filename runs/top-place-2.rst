Top placement after the spine pipeline fixes
============================================

The first placement missed the clock by 1,382 ps on three paths that ran through more than one pipeline stage, on the window base read across the die and on the configuration read mux.
The spine RTL was changed before the next placement:

- The skid buffer holds the plain request, loaded at its tail on the handshake alone, and the lane compares and window check moved behind the head select into the compare stage, which registers their results.
- The select stage registers a one-hot choice per slice a cycle ahead, from the positions' state at the next edge, so the 16:1 multiplexer is driven from a register.
- The middle merge row has a spare register, which ends the write-back take chain there.
- The configuration read data is registered a cycle before the response register.
- The foot keeps its own copy of the window base beside its adder.

The repair hook now bars the ``*xp*`` cells itself.
The flow sets them only in its global placement and resize steps, and each step runs in a process of its own, so the hook's repair had sized 5,342 port and repair buffers down to HB1xp67.

The first placement of the new netlist (15,743 registers, 68,556 cells) missed by 2,750 ps.
Its worst path ran from ``u_dispatch.gen_position[5].waiting`` through AO32 multiplexer cells that the routability mode had pushed into the foot band and the strip beside the slices (down to y = 2 um).
With the routability mode off, the head logic stays in the head band:

.. code-block:: text

   func   setup_wns_ps   -644.4 setup_tns_ps  -908193.1 hold_wns_ps     -7.6 hold_tns_ps      -88.0
   cells 88168 slvt_pct 0.0 cell_area_um2 13194.6 utilization_pct 62.5

===========================================  ==========  ============
Run                                          WNS (ps)    TNS (ns)
===========================================  ==========  ============
first top placement                          -1382.5     -1467
spine fixes, routability mode on             -2750.1     -2116
spine fixes, routability mode off            -644.4      -908
===========================================  ==========  ============

The ten worst endpoints are now the first merge row's output register (``gen_row[0].u_row.gen_side[0].held`` to ``gen_row[0].u_row.merge_data[199]``).
The take of rows 0 and 1 still depends on the middle row in the same cycle, which is the likely cause, but the path's cells were not read in detail.
The target of about -48 ps is not met.
Not run: clock tree, routing and sign-off timing.
