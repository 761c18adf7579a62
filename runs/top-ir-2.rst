Static IR drop of the reshaped top
==================================

The reshaped top (runs/top-outline-2.rst) is 27% smaller than the first for about the same power, 417 mW at the workload in sign-off's power check.
Its grid keeps the M7 straps of the first top (a pair every 10.8 um over the slices and the column) and puts M8 and M9 at 1.6 um wide, a pair every 5.4 um, where the first top had them every 12.5 um.
The feed lattice (flow/scripts/power_sources.py, signoff/vpk_top.power.toml) has its sites from 10 um inside each edge at no more than 35 um a step, VDD and VSS alternating as on a checkerboard: 50 VDD sites and 49 VSS sites, 16 um pads, 1,290 and 1,311 points on the M9 straps.
The first lattice was 50 um a rail with VSS offset by half a pitch, which left the south edge of the spine column fed from one side.

Project's check and IR sum
--------------------------

``make ir_top`` (the layout tool's static solver, sign-off's cell powers of the top's whole run, each slice at its own run's 46.1 mW at its M6 pins, the same feed points and resistances) and ``make ir_sum`` on the layout of the top's whole sign-off run:

.. code-block:: text

   pass VDD: worst 1.014% (7.10 mV), limit 2.2%; top cells 7.10 mV at clkbuf_leaf_280_clk (166.7520, 215.1900); slices 6.92 mV at gen_slice\[6\].u_slice (67.2840, 40.8690)
   pass VSS: worst 0.851% (5.96 mV), limit 2.2%; top cells 5.96 mV at clkbuf_leaf_280_clk (166.7520, 215.4600); slices 4.01 mV at gen_slice\[2\].u_slice (67.2840, 177.0930)
   IR TOP PASS
   pass VDD: slice 0.666% + top 1.014% = 1.680%, limit 3%
   pass VSS: slice 0.473% + top 0.851% = 1.324%, limit 3%
   IR SUM PASS

``make ir_top_fault`` (the grid fed from one site of each rail) and ``make ir_sum_fault`` (2.9% planted on VDD) failed, as they must.

Sign-off's ir check
-------------------

Sign-off's ir check on the same layout reads 4.18% on VDD (29.3 mV) and 3.93% on VSS (27.5 mV), at the slices:

.. code-block:: text

   VDD.log   Worstcase IR drop: 2.93e-02 V   Percentage drop  : 4.18 %
   VSS.log   Worstcase IR drop: 2.75e-02 V   Percentage drop  : 3.93 %
   VDD.voltage.csv   gen_slice\[1\].u_slice,VDD,M1,211.4640,245.8290,0.670902
   VSS.voltage.csv   gen_slice\[2\].u_slice,VSS,M1,67.2840,177.0930,0.027523
   worst other instance, VDD   clkbuf_leaf_280_clk,VDD,M1,166.7520,215.1900,0.694636   (5.36 mV, 0.77%)
   worst other instance, VSS   wire69975,VSS,M1,209.4120,147.4200,0.005660             (5.66 mV, 0.81%)

The voltage file names each slice at the middle of its outline (x 67.284 um for the left column, 211.464 um for the right) on M1.
The solver's current file shows where that current enters the grid.
The slice's abstract has 11 supply pin shapes a rail, the M6 straps across its whole width and nothing else:

.. code-block:: text

   PIN VSS ... LAYER M6 ; RECT 0.54 54.909 131.652 55.197 ; RECT 0.54 49.509 131.652 49.797 ; ... (11 shapes)

For each slice, the current file has one node on each of those M6 shapes at the slice's middle x, and nothing at the M1 point of the voltage file.
The four slices of a column carry 0.2634 A through their 44 such nodes on each rail, about 6 mA each, which is the slices' whole 46.1 mW (65.9 mA each).
From each node the current runs along the M6 strap to the nearest of the top's M7 straps:

.. code-block:: text

   VDD.current.csv   M6,66.2020,150.4770,M6,67.2840,150.4770,6.531e-03     1.08 um west to an M7 strap
                     M6,67.2840,150.4770,M6,77.0020,150.4770,1.244e-03     9.72 um east
   VSS.current.csv   M6,60.8020,177.0930,M6,67.2840,177.0930,2.503e-03     6.48 um west
                     M6,67.2840,177.0930,M6,71.6020,177.0930,4.035e-03     4.32 um east

So the check loads each slice's whole current onto one or two of the top's M7 straps and their vias to M8, at the middle of the slice, where the slice draws it along the full width of each M6 strap through the 12 pairs of M7 straps that cross it.
The drop at those nodes is then mostly the M6 strap and the one M7 strap next to the node, not the top's grid; every other instance of the top stays within 0.81%, and the project's check, with each slice's current at its pins, reads 1.014% and 0.851%.
The ir item of the top stays open under a pending row whose reason starts with 'tool:' and states what these files show.
