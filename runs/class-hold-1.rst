Timing class: hold
==================

Hold at FF over every path of the top, in every mode.
The first top passed by +0.66 ps on the request inputs, and the first run of the reshaped top missed by 2.5 ps on six ends, write-back outputs of the last row's slices into the merge registers (runs/top-signoff-5.rst).
Two causes were read from those runs.
The ECO stage's own extraction read hold about 6.7 ps better than sign-off, so the stage now aims 12 ps above hold (runs/top-eco-2.rst).
And the top's hold repair leaned on the slices' write-back outputs holding longer than their budget, which the slice budgets check showed as an ask of 61.4 ps against 52; the slices now hold their outputs 66 ps, and the top's flow takes their clock-to-output 10% early, so that the top adds its own delay where the budget asks for it (runs/top-crossings-1.rst).

Worst hold ends on the layout of run top-crossings-1 (func mode, FF):

.. code-block:: text

   hold FF      6.1  u_compare.stage_index[76]$_DFF_P_/QN -> u_dispatch.gen_position[7].staging_entry[86]$_DFFE_PP_/SI
   hold FF      6.7  u_compare.stage_value[92]$_DFF_P_/QN -> u_dispatch.gen_position[8].staging_entry[28]$_DFFE_PP_/SI
   hold FF      6.8  scan_in[9] -> gen_row[3].u_row.merge_data[28]$_DFFE_PP_/SI
   hold FF     20.6  gen_slice[6].u_slice/wb_data[17] -> gen_row[3].u_row.gen_side[0].fields[21]$_DFFE_PP_/D   (worst slice output)

=====================================  ===========================  ===========================  ===========================
Figure                                 first top (top-signoff-4)    reshaped (top-signoff-5)     top-crossings-1
=====================================  ===========================  ===========================  ===========================
hold at FF, every mode                 +0.7 ps                      -2.5 ps                      +6.1 ps
hold of slice outputs into the spine   +3.8 ps                      -2.5 ps                      +20.6 ps
flat timing of both levels, hold       not read for this table      +4.6 ps                      +6.4 ps
=====================================  ===========================  ===========================  ===========================

Hold is now at least 6.1 ps at sign-off and 6.4 ps in the flat timing of both levels, which leaves room for the 4 to 6 ps by which flat timing can read a block's inside paths worse than the block alone.
