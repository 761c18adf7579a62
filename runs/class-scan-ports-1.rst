Timing class: scan ports
========================

The 80 scan inputs and outputs are on the south edge; 64 of the chains run through the slices, so the chains of the upper rows cross most of the die outside the slices.
The scan ports shift at 10 ns and serve only the shift, so in the functional and memory-test modes their paths have ten cycles (a multicycle of 10 and 9, with the proof in ``make scan_ports`` that every scan input reaches only scan flops' SI pins), and the shift mode times them at their own period.
Their hold is timed on the same edge in every mode, and their first flops inside the top are held by hold repair.

Worst ends on the layout of run top-crossings-1:

.. code-block:: text

   setup SS   8069.8  scan_in[30] -> gen_slice[1].u_slice/scan_in[6]            (func, ten cycles)
   setup SS   8549.8  scan_in[30] -> gen_slice[1].u_slice/scan_in[6]            (shift, 10 ns)
   hold FF       6.8  scan_in[9] -> gen_row[3].u_row.merge_data[28]$_DFFE_PP_/SI
   hold FF       6.9  scan_in[14] -> u_foot.spare[240]$_DFFE_PP_/SI

=======================  ===========================  ===========================  ===========================
Figure                   first top (top-signoff-4)    reshaped (top-signoff-5)     top-crossings-1
=======================  ===========================  ===========================  ===========================
setup at SS, shift       +8,586.6 ps                  +8,507.2 ps                  +8,549.8 ps
hold at FF               +28.4 ps                     -0.3 ps                      +6.8 ps
=======================  ===========================  ===========================  ===========================

The hold miss of the first reshaped run (a scan input into a spare register of the foot) was one of the ends that the ECO stage's 5 ps target left within the gap between its extraction and sign-off's; the 12 ps target closed it.
The slices' scan ports keep 300 ps inside the slice in every mode and their outputs hold 22 ps past the slice's mean clock arrival; the routed contexts ask 14.4 ps of that at most (``make slice_budgets``, scan_out[2] of slice 6).
