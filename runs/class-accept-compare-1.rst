Timing class: accept to compare
===============================

These paths run from the accept stage's port and skid registers into the compare stage, where each lane's index is compared with every other lane's in one cycle.
They are the longest logic paths of the head, and their length follows the head band's placement: after the first tree they missed by up to 42 ps (runs/top-route-1.rst).

Worst ends on the layout of run top-crossings-1 (func mode):

.. code-block:: text

   setup SS     40.7  u_accept.skid_entry[0][1144]$_DFFE_PP_/QN -> u_compare.stage_in_window[5]$_DFF_P_/D
   setup SS     43.0  u_accept.port_entry[449]$_DFF_P_/QN -> u_compare.stage_later_smaller[45]$_DFF_P_/D
   hold FF      21.1  u_accept.port_entry[159]$_DFF_P_/QN -> u_compare.stage_value[12]$_DFF_P_/SI
   hold FF      25.2  u_accept.port_entry[1159]$_DFF_P_/QN -> u_compare.stage_same_index[17]$_DFF_P_/SI

=======================  ===========================  ===========================  ===========================
Figure                   first top (top-signoff-4)    reshaped (top-signoff-5)     top-crossings-1
=======================  ===========================  ===========================  ===========================
setup at SS              +30.4 ps                     +40.1 ps                     +40.7 ps
hold at FF               +17.9 ps                     +18.7 ps                     +21.1 ps
=======================  ===========================  ===========================  ===========================

The reshaped die's head band (88.02 um, sized from its routed demand, runs/top-outline-2.rst) gave this class about 10 ps.
Hold on it is on the scan inputs of the compare registers, which take the accept stage's outputs in shift order.
