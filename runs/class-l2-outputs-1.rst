Timing class: L2 outputs
========================

The L2 write channel (``l2_valid``, ``l2_addr``, ``l2_data``, ``l2_mask``, 296 pins) leaves the foot's output register on the south edge with 430 ps outside.
The register loads under ``l2_ready`` through a multiplexer (DR-12), so none of its flops is gated and the whole register sits at the mean clock arrival.

Worst ends on the layout of run top-crossings-1 (func mode):

.. code-block:: text

   setup SS    147.0  u_foot.l2_data[233]$_DFFE_PP_/QN -> l2_data[233]
   setup SS    157.6  u_foot.l2_data[246]$_DFFE_PP_/QN -> l2_data[246]
   hold FF      66.7  u_foot.l2_data[101]$_DFFE_PP_/QN -> l2_data[101]
   hold FF      67.8  u_foot.l2_data[79]$_DFFE_PP_/QN -> l2_data[79]

=======================  ===========================  ===========================  ===========================
Figure                   first top (top-signoff-4)    reshaped (top-signoff-5)     top-crossings-1
=======================  ===========================  ===========================  ===========================
setup at SS              +138.3 ps                    +141.7 ps                    +147.0 ps
hold at FF               +42.7 ps                     +64.0 ps                     +66.7 ps
=======================  ===========================  ===========================  ===========================

The class has kept over 130 ps of setup since the foot band was laid out; no change was needed in this pass.
