Timing class: dispatch registers
================================

The dispatch stage holds each slice's selected lanes in staging and dispatch registers, which load through multiplexers under the stage's back-pressure.
On the first design these registers sat behind clock gates whose enables waited on the back-pressure of the whole vector and missed setup by 75 ps (runs/top-route-1.rst); the gates were replaced by load multiplexers, so the class has no clock gate enable left (the one remaining gate, the compare stage's, keeps +82.0 ps of setup).

Worst ends on the layout of run top-crossings-1 (func mode):

.. code-block:: text

   setup SS     56.4  u_compare.stage_later_smaller[73]$_DFF_P_/QN -> u_dispatch.gen_position[13].staging_entry[18]$_DFFE_PP_/D
   setup SS     64.3  u_compare.stage_later_smaller[73]$_DFF_P_/QN -> u_dispatch.gen_position[3].dispatch_entry[55]$_DFFE_PP_/D
   hold FF       6.1  u_compare.stage_index[76]$_DFF_P_/QN -> u_dispatch.gen_position[7].staging_entry[86]$_DFFE_PP_/SI
   hold FF       6.7  u_compare.stage_value[92]$_DFF_P_/QN -> u_dispatch.gen_position[8].staging_entry[28]$_DFFE_PP_/SI

=======================  ===========================  ===========================  ===========================
Figure                   first top (top-signoff-4)    reshaped (top-signoff-5)     top-crossings-1
=======================  ===========================  ===========================  ===========================
setup at SS              +42.6 ps                     +54.5 ps                     +56.4 ps
hold at FF               +3.4 ps                      +4.5 ps                      +6.1 ps
=======================  ===========================  ===========================  ===========================

The class now holds the block's worst hold end (+6.1 ps), a scan input of a staging register fed from the compare stage in shift order.
The ECO stage aims 12 ps above hold on its own extraction, which reads such ends about 6 ps better than sign-off does (runs/top-eco-2.rst).
