ECO targets of the reshaped top raised by the measured gap
==========================================================

The whole sign-off of the reshaped top (runs/top-signoff-5.rst) read hold at FF 6.7 ps below the ECO stage's own extraction (-2.5 against +4.2 ps, on six write-back paths) and three slews up to 371.3 ps where the stage saw none over the 320 ps limit.
The stage now aims 12 ps above hold and keeps slews 20% under the limit (``TOP_ECO_HOLD_MARGIN`` and ``TOP_ECO_SLEW_MARGIN`` in flow/top.mk).
Only the ECO stage and the stream-out were run again, on the same routed database; detailed routing of the changed nets ended with no violation.

.. code-block:: text

   eco before: worst slack max -46.8, worst slack min 6.6, tns max -880.8
   eco swapped: worst slack max -5.4, worst slack min 6.6, tns max -5.7
   eco repaired: worst slack max 11.0, worst slack min 10.5, tns max 0.0
   eco after: worst slack max 13.3, worst slack min 6.5, tns max 0.0

Sign-off's slack and electrical checks on the new layout (``signoff run signoff/vpk_top.toml --only slack,electrical``, 707 s):

.. code-block:: text

   slack        every timing item passes: setup +12.5 ps at SS, hold +3.4 ps at FF, every mode
                (its one failed item is the pending row for hold, which no longer matches a miss)
   electrical   slew over 320 ps at SS on 3 pins: gen_row[1].u_row.slice_in_index[6]$_DFF_P_/D 410.3 ps,
                _074189_/A 364.1 ps; at TT and FF on the first of them (368.8 and 348.6 ps)

==================  ==============================  ==============================
Figure              ECO hold 5 ps, no slew margin   ECO hold 12 ps, slew 20% under
==================  ==============================  ==============================
setup, SS           +15.4 ps                        +12.5 ps
hold, FF            -2.5 ps (6 endpoints)           +3.4 ps
slews over 320 ps   3 at SS                         3 at SS, 1 at TT and FF
==================  ==============================  ==============================

The hold miss is closed.
The slews are not: the margin did not reach them, and the worst is now another input of the second row's transport registers (``slice_in_index[6]``). In the first run such an input (``slice_in_index[13]``) was driven by a buffer that the flow had moved 24 um from the spine column, 52 um from the register across it.
Their cure is in the placement of those buffers, not in the ECO's margin, and was not tried in this pass.
The project's checks that CI runs on the routed top were run again on it: equivalence of the final netlist, scan shift through all 80 chains and flat timing pass (setup +13.4 ps at SS, hold +6.5 ps at FF, across the slice boundary +150.5 and +10.9 ps), with their bad-input twins; the slice budgets still miss the write-back outputs' hold (61.4 ps asked against 52 ps).
Not run on this layout: the other checks of a whole sign-off run (the figures of runs/top-signoff-5.rst are those of the layout before this change).
