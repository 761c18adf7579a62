Static IR drop at SS
====================

The requirement's 3% of static drop on each rail is a target at SS, 0.63 V (18.9 mV).
Sign-off's ir check of each level runs at the typical corner, 0.7 V, where the shares of 0.8% in the slice and 2.2% at the top are judged.
This run reads both levels at SS on the same layout.

Run
---

``signoff run --only power,ir`` on a copy of each level's sign-off configuration with one table added, on the build of run dispatch-signoff-1 (layout of commit a2768ca):

.. code-block:: text

   slice   [power] corner = "SS"
   top     [power] corner = "SS", macro_mw = { vpk_slice = 45.333 }

At the top the slice's power has to be given: at SS sign-off takes a hardened block's power only from its Liberty and ``macro_mw``, and a first top run without the table read 58.4 mW with no power in the slices.
45.333 mW is the slice's own figure at SS from the first run.
The fixed SRAM powers (3 mW and 1 mW) are the same at both corners, so at 0.63 V they draw about 11% more current.

Results
-------

.. code-block:: text

   ss_slice  FAIL  ir  drop/VDD: 0.82127 % (at most 0.8), 5.17 mV at u_tag_ram.u_macro (67.471, 3.696)
                       drop/VSS: 0.58016 % (at most 0.8), 3.65 mV at g_data[0].u_ram.u_macro (79.942, 17.136)
                       figures: power_mw=45.333
   ss_top2   PASS  ir  drop/VDD: 0.8627 % (at most 2.2), 5.43 mV at rebuffer71957 (171.342, 74.25)
                       drop/VSS: 0.75429 % (at most 2.2), 4.75 mV at load_slew61614 (273.564, 206.82)
                       figures: power_mw=421.11

========  ===================  ===================  ====================
Rail      Slice at SS          Top at SS            Sum against 3%
========  ===================  ===================  ====================
VDD       0.821% (5.17 mV)     0.863% (5.43 mV)     1.684% (10.61 mV)
VSS       0.580% (3.65 mV)     0.754% (4.75 mV)     1.334% (8.40 mV)
========  ===================  ===================  ====================

At the typical corner the same layout reads 0.665% and 0.504% in the slice and 0.80% and 0.71% at the top.
SS reads about a quarter more in percent in the slice, where the SRAMs' fixed power dominates, and about 8% more at the top, where the spine's own cells draw less at SS (58.4 mW against 71.4 mW).

Findings
--------

The sum of both levels stays inside the requirement's 3% at SS on both rails, with 8.3 mV to spare on VDD.
The slice's VDD drop at SS, 0.821%, is above its own 0.8% share.
Its worst node is the tag macro, which sign-off takes as one node carrying the macro's whole current (1.6 mA at SS), fed through the tag grid's M5 straps at 0.9 um.
The slice was not changed for this: the share is the project's split of the 3%, which sign-off holds at the typical corner, and the slice's layout is the one signed off.

Not run: the project's own check of the top (``make ir_top``) and the sum check (``make ir_sum``) at SS; both stay at the typical corner.
