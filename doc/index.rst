Maipure-VPK
===========

Maipure-VPK is the visibility-buffer atomic combiner of a shader engine's memory pipeline, built on ASAP7 at 1.05 GHz.
It combines 16-lane vectors of atomic-min updates, applies them in eight L1 slices and writes lines back to L2.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   release
