Maipure-VPK integration
=======================

Maipure-VPK is delivered as a hard block for the shader engine's memory pipeline, one instance for each of the GPU's four shader engines.
Its behaviour at the ports is specified in Maipure-VPK interface, and its design in Maipure-VPK plan.
These notes give what the chip needs to place, clock, feed and test it.

Deliverables
------------

========================  ======================================================================================
Item                      Contents
========================  ======================================================================================
GDS                       ``vpk_top`` with the eight slices merged in
LEF                       abstract of ``vpk_top`` with its pins, obstructions and M9 power straps
Liberty                   timing model of ``vpk_top`` at the SS, TT and FF corners
netlist                   final Verilog netlist of the top and of ``vpk_slice``
SPEF                      extracted parasitics of each level at each corner
SDC                       the block's constraints for the ``func``, ``mbist`` and ``shift`` modes
slice abstract            LEF and Liberty of ``vpk_slice``, with the slice port budgets
scan chain list           the 80 chains in port order, each with its partition, length and flop order
macro test-order list     the 40 macros in the bit order of the MBIST results register, with their instance names
========================  ======================================================================================

The views are built by the repository's Makefile from a clean checkout.
Figures that depend on the SRAMs' timing rest on typical-only models and are estimates.

Outline and pins
----------------

The die is 318.17 um wide and 413.64 um tall (131,607 um2, run top-route-4), fixed at RTL freeze.
The request, ready and response pins take the middle half of the north edge.
The L2 channel and the scan ports are on the south edge, with ``clk`` and ``rst_n`` at its middle.
The block routes signals on M1 to M7, and M8 and M9 carry only its power mesh, so no chip signal may be routed over the block.

Clock
-----

The block has one clock, ``clk``, on the rising edge.

==========================  ===================
Mode                        Period
==========================  ===================
functional and MBIST        952 ps (1.05 GHz)
scan shift                  10 ns (100 MHz)
==========================  ===================

The block is timed with 30 ps of setup uncertainty and 8 ps of hold uncertainty, which must cover the chip's jitter and the skew between the chip's registers and the block's clock pin.
Port timing counts from the mean clock arrival at the block's port registers.
The Liberty model carries the block's insertion delay, so the chip's timing with that model is consistent with the budgets below.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low.
The block registers it at the pin but does not synchronize it, so the chip must drive it from a register on ``clk``, or through a reset synchronizer of its own.
It must be held low for at least 8 cycles.
``req_ready``, ``rsp_valid`` and ``l2_valid`` stay low during reset and until every stage is out of reset, and ``req_ready`` is first sampled high at the eighth rising edge after the edge that first samples ``rst_n`` high.

Port timing
-----------

The budgets below are the delay outside the block, from the launching register's clock edge or to the capturing register's, at the slow corner.
Minimum delays are 0 for hold at the fast corner.

=========================================  ==========  ==================  ===========
Ports                                      Outside     Driver              Load
=========================================  ==========  ==================  ===========
north (``req_*``, ``rsp_*``)               620 ps      BUFx2_ASAP7_75t_R   10 fF
south (``l2_*``, ``scan_*``, ``rst_n``)    430 ps      BUFx2_ASAP7_75t_R   10 fF
=========================================  ==========  ==================  ===========

The same outside delays apply in every mode. The scan ports serve only the shift, so in the functional and MBIST modes their paths get ten cycles (a multicycle of 10 for setup and 9 for hold, with ``scan_en`` held low).
Every output is driven by a register, and every north input is captured by a port register under its pin.
``l2_ready`` drives the load enables of the L2 output register directly, and ``scan_en`` drives the scan flops and clock gates through a buffer tree.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, at the kit's 0.7 V nominal supply.
Its static IR drop is held to 3% of the supply on each rail, from the feed points to every cell, shared as 2.2% at the top and 0.8% inside each slice.

The analysis assumes that the chip feeds the block on its M9 straps through pad-sized clusters of points, about 16 um across, on a 50 um lattice for each rail.
This stands in for the chip's bumps.
The chip's own drop up to those points is outside the block's 3%, and a chip plan that feeds the block less evenly must be checked again with the block's current map.

The SRAMs are taken as 3 mW for each of the 32 data macros and 1 mW for each of the 8 tag macros, 104 mW in all.
The whole block was planned at about 160 mW.
Sign-off's power check at the workload's activity, at the typical corner, reads about 413 mW for the block: 45.58 mW for each slice, 39.1 mW of it in its macros, and 48.2 mW for the spine's own cells (the slice's and the top's whole sign-off runs, runs/slice-signoff-3.rst and runs/top-signoff-2.rst), about 3.1 W/mm2 over the die.
At that power the top's static drop with the present grid misses its 2.2% share on VSS (2.945% in the project's own check, runs/top-grid-1.rst); a denser M8 and M9 mesh meets it and goes with the next layout pass.

Test
----

Scan has 80 chains of at most 1,000 flops each, shifted at 100 MHz with ``scan_en`` high.
Chains 0 to 15 are in the spine, and chain ``16+8s+c`` is chain ``c`` of slice ``s``.
``scan_en`` low selects functional capture.
Every clock gate is held open while ``scan_en`` is high.

MBIST has no pins of its own.
It is started by a configuration packet on the request port, runs March C- on all 40 macros in about 1,950 cycles, and answers on the response port with a fail bit for each macro.
The block must be flushed before the test, and every line is invalid afterwards.

Sign-off figures
----------------

These figures are given from the run that signs the block off, and are not measured yet.

=====================================  ==========
Figure                                 Value
=====================================  ==========
die size                               not measured
clock insertion delay, each corner     not measured
power at the workload                  not measured
IR drop, top and slice                 not measured
scan chain lengths                     not measured
MBIST cycles on the netlist            not measured
=====================================  ==========
