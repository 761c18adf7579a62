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
LEF                       abstract of ``vpk_top`` with its pins, obstructions and M8 and M9 supply straps
Liberty                   timing model of ``vpk_top`` at the SS, TT and FF corners
netlist                   final Verilog netlist of the top and of ``vpk_slice``
SPEF                      extracted parasitics of each level, which serve every corner
SDC                       the block's constraints for the ``func``, ``mbist`` and ``shift`` modes
slice abstract            LEF and Liberty of ``vpk_slice``, with the slice port budgets
scan chain list           the 88 chains in port order, each with its partition, length and flop order
macro test-order list     the 40 macros with their instance names, results bit, test step and first test cycle
========================  ======================================================================================

The views are built by the repository's Makefile from a clean checkout.
Figures that depend on the SRAMs' timing rest on typical-only models and are estimates.

Hand-off views
~~~~~~~~~~~~~~

``make views`` collects the views of both levels from their final routed databases into ``build/views``.
Its ``MANIFEST.txt`` gives each file's size and SHA-256, the make target and the commit that made it (with the state of the tree), and the file it came from.

=====================================  =============================================================================
File                                   Contents
=====================================  =============================================================================
``vpk_top.gds``, ``vpk_slice.gds``     the final GDS of each level, the top with the eight slices merged
``vpk_top.lef``, ``vpk_slice.lef``     abstracts: signal pins, obstructions over every layer in use, supply pins
``vpk_top_{SS,TT,FF}.lib``             the top's timing model at each corner
``vpk_slice_{SS,TT,FF}.lib``           the slice's timing model at each corner
``vpk_top.v``, ``vpk_slice.v``         final netlists
``vpk_top.spef``, ``vpk_slice.spef``   parasitics extracted from each final database
``vpk_top_{func,mbist,shift}.sdc``     each mode's constraints as the timer writes them, and the same for the slice
``vpk_slice_budgets.txt``              the slice's port delays in every mode, read from its written constraints
``vpk_top_scan_chains.txt``            the scan chain list
``vpk_macro_test_order.txt``           the macro test-order list
=====================================  =============================================================================

The top's supply pins are its M8 and M9 straps, where the chip joins its grid.
The layers below them carry the block's own rails and stay under the obstructions.
The slice's supply pins are its M6 straps, stated as pieces cut where the top's M7 straps land, halfway between two crossings of the same rail (at 4.806 um plus a multiple of 10.8 um from the slice's west edge).
The pieces together cover each strap, so an M7 strap anywhere over the slice lands on a pin, and each piece holds one crossing of its rail when the M7 straps of each rail stand no more than 10.8 um apart, as the top's do in either orientation of the slice.
A parent with a sparser M7 grid would leave pieces without a via and must cut the pins again (flow/vpk_slice/supply_pins.tcl).
The extraction rules of the kit hold one process corner, so each level has one SPEF, which serves SS, TT and FF alike.

Each timing model is written in a session of its own, with one corner's libraries and the slice's model of that corner loaded, on the extracted parasitics.
Each level's models are written from constraints of their own, the common constraints without case analysis, so that every mode's paths are timed at once, and without the ports' driving cells, which the writer can count into every arc.
The early side of each model takes every input pin's wire as a lumped load (Timing models against flat timing).
A Liberty cell holds no path exceptions, so the models time the scan ports and ``scan_en`` in one cycle, and the chip takes their ten-cycle paths from the block's SDC.
The models' delay arcs carry no on-chip variation, so the chip must time the block with its derate of 0.95 early and 1.05 late, as the block's own constraints do.
Every model rests on the SRAMs' typical-only views and says so in its header.

The SDC files need no file of the sign-off installation.
Their port delays count from a register of the netlist, the one whose clock arrives nearest the mean at SS and at FF on the final layout, so they serve with the netlist and its SPEF, not with the model.
Their driving cells name no library, so one file serves every corner.

``make views_check`` reads every view back, and ``make views_check_fault`` sees each read-back fail on a copy of the views with one fault planted.

==================================  ==============================================================  ===============================================
Read-back                           Passes when                                                     Planted fault that fails it
==================================  ==============================================================  ===============================================
manifest                            every file has the size and checksum that the manifest gives    the top's LEF without the pin ``req_valid``
GDS in KLayout                      one top cell of the level's name, bounding box equal to the     the slice's GDS cut to half its length
                                    die, eight ``vpk_slice`` instances in the top
LEF in the layout tool              size equal to the die, a pin for every netlist port with its    the top's LEF without the pin ``req_valid``
                                    direction and a shape, both supply pins (the top's on M8 and
                                    M9), obstructions
netlist, Liberty, SPEF and SDC      every instance linked to a library cell, parasitics on every    the slice's ``func`` SDC without its clock; its
in the timer, each mode at SS       loaded driver, no unconstrained endpoint, setup and hold        SPEF missing; a netlist cell that no library
and FF                              reported                                                        holds
==================================  ==============================================================  ===============================================

A read-back that cannot run, for a missing file, a crash or a report it cannot read, fails.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views_model_compare`` times each level's model at its ports and compares it with flat timing of the same layout: the slice's routed netlist with its SPEF, and the top's netlist with the slice's netlist and SPEF read into each instance.
The flat side is timed in each mode (``func``, ``mbist``, ``shift``) and in the constraints that the models are written from (``abstract``), the model side in the latter.
Both sides leave out the port delays and multicycle paths, time every port from the clock pin's edge with the setup check on the next edge, and drive every input, the clock included, with the constraints' ``BUFx2_ASAP7_75t_R``.
Each figure is the model's slack less the flat slack at the most optimistic port of the group, in ps, so that a positive figure is optimism: for an input, how much later (setup) or earlier (hold) the model lets the signal arrive, and for an output, how much earlier (setup) or later (hold) the model has it arrive.
A port that the mode holds by case analysis is marked held.
The check fails where any port is optimistic by more than 1 ps, and ``make views_model_compare_fault`` sees it fail on a copy of the slice's SS model whose setup check on ``scan_in[3]`` asks 20 ps less.

Top model, ``vpk_top``:

============================  =====  ======  ==========  =========  ===========  ==========  ===========  ==========  ==============  =============
Port group                    Ports  Corner  func setup  func hold  mbist setup  mbist hold  shift setup  shift hold  abstract setup  abstract hold
============================  =====  ======  ==========  =========  ===========  ==========  ===========  ==========  ==============  =============
request inputs                1427   SS      -0.2        -0.1       -0.2         -0.1        -0.2         -0.1        -0.2            -0.1
                                     TT      -0.3        -0.1       -0.3         -0.1        -0.3         -0.1        -0.3            -0.1
                                     FF      -0.2        -0.1       -0.2         -0.1        -0.3         -0.1        -0.2            -0.1
request and response outputs  67     SS      -0.2        -0.5       -0.2         -0.5        -0.2         -0.5        -0.2            -0.5
                                     TT      -0.2        -0.3       -0.2         -0.3        -0.2         -0.3        -0.2            -0.3
                                     FF      -0.1        -0.4       -0.1         -0.4        -0.1         -0.4        -0.1            -0.4
``l2_ready``                  1      SS      -0.3        -0.1       -0.3         -0.1        -0.3         -0.1        -0.3            -0.1
                                     TT      -0.3        -0.2       -0.3         -0.2        -0.3         -0.2        -0.3            -0.2
                                     FF      -0.3        -0.2       -0.3         -0.2        -0.3         -0.2        -0.3            -0.2
L2 outputs                    296    SS      -0.1        -0.5       -0.1         -0.5        -0.1         -0.5        -0.1            -0.5
                                     TT      -0.2        -0.3       -0.2         -0.3        -0.2         -0.3        -0.2            -0.3
                                     FF      -0.0        -0.4       -0.0         -0.4        -0.0         -0.4        -0.0            -0.4
``rst_n``                     1      SS      -0.3        -0.4       -0.3         -0.4        -0.3         -0.4        -0.3            -0.4
                                     TT      -0.4        -0.4       -0.4         -0.4        -0.4         -0.4        -0.4            -0.4
                                     FF      -0.4        -0.4       -0.4         -0.4        -0.4         -0.4        -0.4            -0.4
``scan_en``                   1      SS      -2.0        -4.9       held         held        held         held        -2.0            -4.9
                                     TT      -2.2        -5.0       held         held        held         held        -2.2            -5.0
                                     FF      -2.6        -4.4       held         held        held         held        -2.6            -4.4
scan inputs                   88     SS      -0.3        -0.1       -0.3         -0.1        -0.3         -0.1        -0.3            -0.1
                                     TT      -0.3        -0.2       -0.3         -0.2        -0.3         -0.2        -0.3            -0.2
                                     FF      -0.3        -0.2       -0.3         -0.2        -0.3         -0.2        -0.3            -0.2
scan outputs                  88     SS      +0.1        -0.7       +0.1         -0.7        +0.1         -0.7        +0.1            -0.7
                                     TT      -0.1        -0.5       -0.1         -0.5        -0.1         -0.5        -0.1            -0.5
                                     FF      +0.0        -0.4       +0.0         -0.4        +0.0         -0.4        +0.0            -0.4
============================  =====  ======  ==========  =========  ===========  ==========  ===========  ==========  ==============  =============

Slice model, ``vpk_slice``:

=========================  =====  ======  ==========  =========  ===========  ==========  ===========  ==========  ==============  =============
Port group                 Ports  Corner  func setup  func hold  mbist setup  mbist hold  shift setup  shift hold  abstract setup  abstract hold
=========================  =====  ======  ==========  =========  ===========  ==========  ===========  ==========  ==============  =============
update inputs              87     SS      -4.9        -1.5       -4.9         -1.5        -4.9         -1.5        -4.9            -1.5
                                  TT      -4.3        -2.1       -4.3         -2.1        -4.3         -2.1        -4.3            -2.1
                                  FF      -4.2        -1.9       -4.2         -1.9        -4.2         -1.9        -4.2            -1.9
``wb_credit``              1      SS      -4.9        -1.5       -4.9         -1.5        -4.9         -1.5        -4.9            -1.5
                                  TT      -4.3        -2.2       -4.3         -2.2        -4.3         -2.2        -4.3            -2.2
                                  FF      -4.3        -1.9       -4.3         -1.9        -4.3         -1.9        -4.3            -1.9
MBIST inputs               13     SS      -4.9        -1.5       -4.9         -1.5        -4.9         -1.5        -4.9            -1.5
                                  TT      -4.3        -2.1       -4.3         -2.1        -4.3         -2.1        -4.3            -2.1
                                  FF      -4.3        -1.9       -4.3         -1.9        -4.3         -1.9        -4.3            -1.9
``rst_n``                  1      SS      -4.9        -1.5       -4.9         -1.5        -4.9         -1.5        -4.9            -1.5
                                  TT      -4.3        -2.1       -4.3         -2.1        -4.3         -2.1        -4.3            -2.1
                                  FF      -4.3        -2.0       -4.3         -2.0        -4.3         -2.0        -4.3            -2.0
``scan_en``                1      SS      -4.9        -1.6       held         held        held         held        -4.9            -1.6
                                  TT      -4.3        -2.2       held         held        held         held        -4.3            -2.2
                                  FF      -4.3        -2.0       held         held        held         held        -4.3            -2.0
scan inputs                8      SS      -4.8        -1.5       -4.8         -1.5        -4.8         -1.5        -4.8            -1.5
                                  TT      -4.2        -2.1       -4.2         -2.1        -4.2         -2.1        -4.2            -2.1
                                  FF      -4.2        -1.9       -4.2         -1.9        -4.2         -1.9        -4.2            -1.9
credit and status outputs  4      SS      -1.4        -5.0       -1.4         -5.0        -1.4         -5.0        -1.4            -5.0
                                  TT      -2.2        -4.2       -2.2         -4.2        -2.2         -4.2        -2.2            -4.2
                                  FF      -2.0        -4.3       -2.0         -4.3        -2.0         -4.3        -2.0            -4.3
MBIST results              5      SS      -1.6        -5.1       -1.6         -5.1        -1.6         -5.1        -1.6            -5.1
                                  TT      -2.1        -4.3       -2.1         -4.3        -2.1         -4.3        -2.1            -4.3
                                  FF      -2.0        -4.4       -2.0         -4.4        -2.0         -4.4        -2.0            -4.4
write-back outputs         280    SS      -1.4        -5.0       -1.4         -5.0        -1.4         -5.0        -1.4            -5.0
                                  TT      -2.0        -4.2       -2.0         -4.2        -2.0         -4.2        -2.0            -4.2
                                  FF      -2.0        -4.3       -2.0         -4.3        -2.0         -4.3        -2.0            -4.3
scan outputs               8      SS      -1.6        -5.0       -1.6         -5.0        -1.6         -5.0        -1.6            -5.0
                                  TT      -2.1        -4.2       -2.1         -4.2        -2.1         -4.2        -2.1            -4.2
                                  FF      -1.9        -4.2       -1.9         -4.2        -1.9         -4.2        -1.9            -4.2
=========================  =====  ======  ==========  =========  ===========  ==========  ===========  ==========  ==============  =============

The figures come from run signoff-clean-1 (runs/signoff-clean-1.rst).
No port of either model is optimistic by more than 1 ps.
Every port of the slice's model reads 1.4 to 5.5 ps pessimistic, 4 ps or more on the setup of its inputs and the hold of its outputs.
The top's model is pessimistic on every group but the setup of its scan outputs, which reads up to 0.1 ps optimistic at SS, and up to 6.4 ps pessimistic at the most pessimistic port of a group.

That pessimism comes from the wire behind each input pin.
The model writer drives a pin with an ideal edge, which the pin's wire then slows by its whole RC, while behind a driving cell the same wire slows it far less.
The slice's clock pin reaches its root buffer over 8.3 fF of wire, and written that way, the slice's model had its clock 2.1 ps late at SS against the netlist, which made the early arcs of both levels optimistic: up to 2.1 ps at the top's scan ports, 1.8 ps at the slice's ports and 1.9 ps on the hold of the top's request inputs.
The early side of each model therefore takes every input pin's wire as a lumped load, so that it can only read early.

The comparison leaves out the derate of 0.90 that the top's flow puts on the slices.
A flat run applies it to every cell inside them, clock trees included, and it is the flow's margin for the top's hold repair, not part of the block's timing.

The comparison writes both tables, and the same at the most pessimistic port of each group, to ``build/checks/views_compare/model_compare.txt``.
The tables above are copied from that file.

Outline and pins
----------------

The die is 278.748 um wide and 362.34 um tall (101,002 um2, run top-outline-2), fixed at RTL freeze.
The two slice columns and the spine column fill its width below a head band 88.02 um deep.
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
Reset clears every valid bit, pointer, credit, counter and state machine of the spine and the slices, sets the window to base 0 and size 0x1000000, and leaves the block flushed with every line invalid.
The data and tag macros keep their contents, which are never read before they are written.
``req_ready``, ``rsp_valid`` and ``l2_valid`` are low from the edge after the first edge that samples ``rst_n`` low until every stage is out of reset, and ``req_ready`` is first sampled high at the eighth rising edge after the edge that first samples ``rst_n`` high.
A transfer at that first low edge takes place, but a request accepted there, and every packet not yet answered, is discarded without a response.
The first request may be presented in that cycle, and is accepted like any other.

Configuration
-------------

The block is configured in band, by configuration packets on the request port (``req_config`` high, lane 0 only), as Maipure-VPK interface, Configuration packets, specifies.
Each packet that a reset does not discard gets exactly one response, in order, and the block accepts nothing behind a packet until the packet has taken effect and its response has been transferred.

=====================  =====================================================================================================
Operation              Use at integration
=====================  =====================================================================================================
write window           base (register 0x00) and size (0x01) of the buffer; refused unless the block is flushed
flush                  writes every written line back to L2 and leaves all lines invalid; never refused when lane 0 is valid
start MBIST            refused unless the block is flushed; answers with the 40 fail bits and the test's length
read                   status (0x02), MBIST results (0x03), dropped lanes (0x04), errors (0x05), cycle count (0x06)
=====================  =====================================================================================================

The usual order after reset is: optionally start MBIST and check that ``rsp_data[39:0]`` is zero, write the window base and size, then send updates.
To move the window, flush first, then write.
A refused packet sets ``rsp_error`` and the refused-packet bit of the errors register and has no other effect.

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

The same outside delays apply in every mode. The scan ports serve only the shift, so in the functional and MBIST modes their paths get ten cycles (a multicycle of 10 for setup and 9 for hold).
``scan_en`` is timed in the ``func`` mode with the same ten cycles, and held low in ``mbist`` and high in ``shift``.
Every output is driven by a register, and every north input is captured by a port register under its pin.
``l2_ready`` drives the load enables of the L2 output register directly, and ``scan_en`` drives the scan flops and clock gates through a buffer tree.

Slice port budgets
------------------

The slice is hardened once and placed eight times, so its ports are timed against one set of budgets that must hold in every context (Maipure-VPK plan, Slice ports).
The budgets are the delay outside the slice, counted from the slice's mean clock arrival, and the margins are the least over the eight contexts, the three modes and both corners of the delivered top (``make slice_budgets`` in run signoff-clean-1).

====================================================  ==================================  ====================  ====================
Port group                                            Budget outside                      Worst outside         Margin
====================================================  ==================================  ====================  ====================
update inputs (``in_*``)                              640 ps, 0 ps minimum                551.1 ps, 48.8 ps     88.9 ps, 48.8 ps
write-back credit (``wb_credit``)                     640 ps, 0 ps minimum                319.5 ps, 34.3 ps     320.5 ps, 34.3 ps
MBIST inputs (``mbist_*``)                            640 ps, 0 ps minimum                502.1 ps, 63.1 ps     137.9 ps, 63.1 ps
reset (``rst_n``)                                     640 ps, 0 ps minimum                314.5 ps, 68.7 ps     325.5 ps, 68.7 ps
credit and status outputs (``in_credit``, ``sts_*``)  580 ps, held 66 ps                  243.0 ps, -3.1 ps     337.0 ps, 62.9 ps
MBIST results (``mbist_fail``)                        580 ps, held 66 ps                  507.5 ps, -9.3 ps     72.5 ps, 56.7 ps
write-back outputs (``wb_*``)                         580 ps, held 66 ps                  548.4 ps, -31.1 ps    31.6 ps, 34.9 ps
scan inputs                                           9,190 ps (10 cycles), 0 ps minimum  1,300.5 ps, 25.8 ps   7,889.5 ps, 25.8 ps
scan outputs                                          9,190 ps (10 cycles), held 22 ps    1,260.2 ps, -5.3 ps   7,929.8 ps, 16.7 ps
scan enable (``scan_en``), ``func`` only              8,868 ps, 0 ps minimum              1,981.5 ps, 351.9 ps  6,886.5 ps, 351.9 ps
====================================================  ==================================  ====================  ====================

A negative minimum outside delay on an output is the hold that the spine's capture register asks of the slice past the slice's mean clock arrival.
Every group holds in every context.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, at the kit's 0.7 V nominal supply.
Its static IR drop is held to 3% of the SS supply (0.63 V) on each rail, from the feed points to every cell.
Sign-off holds the shares of 2.2% at the top and 0.8% inside each slice at the typical corner.

The analysis assumes that the chip feeds the block on its M9 straps through pad-sized clusters of points, about 16 um across.
The sites stand on a lattice from 10 um inside each edge at no more than 35 um a step, VDD and VSS alternating as on a checkerboard, so each rail has a site for about every 2,500 um2 and a row of sites near every edge.
This stands in for the chip's bumps.
The chip's own drop up to those points is outside the block's 3%, and a chip plan that feeds the block less evenly must be checked again with the block's current map.

The SRAMs are taken as 3 mW for each of the 32 data macros and 1 mW for each of the 8 tag macros, 104 mW in all.
The whole block was planned at about 160 mW.
Sign-off's power check at the workload's activity, at the typical corner, reads 446.4 mW for the block: 46.9 mW for each slice and 71.4 mW for the spine's own cells (run signoff-clean-1, runs/signoff-clean-1.rst), about 4.4 W/mm2 over the die.
At that power the project's check of the top's static drop reads 1.008% on VDD and 0.796% on VSS, within the top's 2.2% share, and with the slice's own 0.665% and 0.504% the drops add to 1.673% and 1.300% against 3%.
Sign-off's own check, which enters each slice's current over the 121 pieces of each supply pin, reads 0.80% on VDD and 0.71% on VSS.
At SS the same checks read 0.863% and 0.754% at the top and 0.821% and 0.580% in the slice, 1.684% and 1.334% together, which leaves the slice 0.021 points over its share on VDD and the block inside its 3% (runs/ir-ss-1.rst).

Test
----

Scan has 88 chains, ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz (10 ns) with ``scan_en`` high and captured with ``scan_en`` low for one cycle of that clock.
Chains 0 to 23 are in the spine and hold 989 or 990 flops each, and chain ``24+8s+c`` is chain ``c`` of slice ``s``, with 612 or 613 flops; 62,954 flops in all.
Every clock gate is held open while ``scan_en`` is high, and every scan flop inverts, so a chain shifts out the complement of the bits that were shifted in after an odd number of flops.
The scan chain list gives every chain's flops in shift order, from its scan input to its scan output, and the slices' orientations (the left column is placed mirrored); the order through a slice is the slice netlist's in both orientations.
``scan_en`` and the scan ports are timed over ten functional cycles outside the shift (``scan_en`` in the ``func`` SDC), and the chip must take those multicycle paths from the block's SDC.
They hold only if ``scan_en`` changes while the clock runs at the shift's period, with at least 9.52 ns between the rising edges before and after each change.

MBIST has no pins of its own.
It is started by a configuration packet on the request port and runs March C- on the 32 data macros together (cycles 8 to 1,287 after the start) and then on the 8 tag macros together (cycles 1,288 to 1,927).
Its response is first offered on the response port 1,949 cycles after the edge that accepts the packet, with a fail bit for each macro in ``rsp_data[39:0]`` (bit ``5s+w`` data macro ``w`` of slice ``s``, bit ``5s+4`` its tag macro) and the test's length, 1,945 cycles from the controller's start to its end, in ``rsp_data[63:48]``.
The macro test-order list gives each macro's instance name, bit, step and cycles, and ``make macro_test_order_check`` holds it against the testbench.
The block must be flushed before the test, and every line is invalid afterwards.

Sign-off figures
----------------

The figures come from run signoff-clean-1, one ``make signoff`` from a clean checkout (runs/signoff-clean-1.rst), in which both levels end SIGNOFF PASS.

=====================================  ==========================================================
Figure                                 Value
=====================================  ==========================================================
die size                               278.748 x 362.34 um (101,002 um2); slice 132.192 x 56.43 um
clock insertion delay, top             499.7 ps at SS, 364.4 ps at TT, 285.6 ps at FF (mean arrival at the registers)
clock insertion delay, slice           272.7 ps at SS, 185.2 ps at TT, 137.1 ps at FF (the slice's own run)
port registers' window, top            within 25.2 ps of the mean clock arrival (47.6 ps allowed)
setup and hold, top                    +11.1 ps at SS, +2.0 ps at FF, every mode
power at the workload                  446.4 mW at TT (46.9 mW a slice)
IR drop, top and slice                 top 0.80% VDD, 0.71% VSS (sign-off); slice 0.665%, 0.504%
scan chain lengths                     24 spine chains of 989 or 990 flops, 64 slice chains of 612 or 613
MBIST cycles on the netlist            1,949 from acceptance to response (1,945 reported)
=====================================  ==========================================================

The 30 ps of setup uncertainty and 8 ps of hold uncertainty that the block is timed with stand for the chip's clock jitter and the skew between the chip's tree and the block's clock pin; the block's own skew is inside its timing.
