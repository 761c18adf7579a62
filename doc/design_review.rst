Maipure-VPK design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below was shown on a concrete failing case, and the plan was changed for every one.
The sections of Maipure-VPK plan and Maipure-VPK interface that carry each fix are named in the table.

Tests named ``test=NAME`` are runs of the top-level testbench, selected by plusarg.
Runs marked as needing a routed layout have not been run, and are run once the layout is routed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Pixels 4096 and 4097 (slice 0, set 0) issue back to back into a set with both ways invalid. The second reads the tag before the first's tag write lands, misses again, takes way 1 and rewrites the whole tag word, so way 0 loses its tag. An update to a line just evicted can likewise hit its old way.
     - The tag word being written is bypassed, with its valid bits, into the hit stage of every same-set lookup that read before the write, and every tag write is built from the bypassed word (plan, Hazards and stalls).
     - ``test=hazards``
   * - DR-2
     - high
     - Word P holds 100, and P←50, Q←7, P←70 issue in consecutive slots. The third update reads P at the edge where the first writes it, and a single forwarding register holds Q, so P ends at 70.
     - The last two results are kept with ``{set, way, word}`` and the written bit, and the younger match is forwarded. The edge-11 loop keeps its 40 ps slack (plan, Hazards and stalls).
     - ``test=hazards`` (P-P, P-Q-P, P-P-P, P-Q-R-P)
   * - DR-3
     - high
     - After a stall the queue stays occupied. Entry q (90) issues in the cycle that q←60 arrives, the arrival merges into the leaving entry and 60 is lost.
     - The issuing entry is excluded from the match, so the arrival is inserted and forwarding orders the two (plan, Combining queue).
     - ``test=hazards``
   * - DR-4
     - high
     - With one dispatch register, a sweep of consecutive pixels feeds slices 0 to 3 in one vector and 4 to 7 in the next, so every slice idles half the time and the workload reads 500 per 1,000 cycles.
     - One dispatch slot for each lane position and slice, so vectors overlap and a lane waits only for its own slice's slot or for a vector ahead of it that waits (plan, Spine pipeline).
     - ``test=workload`` (two lanes a slice, sweeps and one lane a slice, in lane positions drawn afresh, and a busy slice), ``test=random``
   * - DR-5
     - high
     - A flush arrives while updates to line L still wait in the queue. The walk writes L back and clears it, a queued update then allocates L again, and the flush responds without that update in L2.
     - The flush waits at the slice for an empty queue and a drained pipeline, evictions included, before it walks (plan, Hazards and stalls).
     - ``test=hazards``
   * - DR-6
     - high
     - From a random power-up state a queue entry comes up valid behind a clock gate that opens only on push, merge or issue. The synchronous reset never reaches it, so it issues a phantom update and returns a seventeenth credit.
     - Valid bits, pointers, counters and credits are on ungated clocks, or their gate enables include the reset. Only data fields are gated (plan, Reset).
     - ``make reset_check`` (four-state), ``signoff`` gatesim from random and all-ones starts, ``test=reset``
   * - DR-7
     - high
     - A spine column 44 um wide sets the left and right slices of a row 44 um apart, against the 12 um limit on channels between slices.
     - The column is held to 12 um and holds only transport and merge registers. The spine's logic moves to the head and foot bands, and the column's buses also run on M7 over each slice's inner 30 um (plan, Floorplan).
     - ``make floorplan_check`` (every gap between slices, the spine column included): run on the placed top of runs/top-place-3.rst and on the first routed top (runs/top-route-5.rst): widest gap 11.99 um, rows 11.88 um apart.
   * - DR-8
     - high
     - The SRAMs alone put 104 mW into the slices. With a single feed point per bump on a 50 um lattice the top's drop is about 2.7%, so a 2% top share fails.
     - The top is fed on its M9 straps through pad-sized clusters of points, the assumption is stated, and the 3% is shared as 0.8% in the slice and 2.2% at the top (plan, Power and IR drop).
     - ``signoff`` ir at both levels and ``make ir_sum``. The first routed top's grid, with no strap over the spine column, dropped 16.6% (runs/top-signoff-1.rst); with M7 over the whole block and a pair in the column the top drops 1.161% on VDD and 0.979% on VSS when the slices count only with their Liberty power (first whole run on the committed flow's layout, runs/top-signoff-2.rst). Counted at the 45.58 mW of the slice's own run (second whole run), the top drops 5.18% and 5.95%, and the sum is 5.85% and 6.40% of the 3%: open, with the analysis taking each slice's current at one M1 node on its edge, and the top's own cells up to 2.23% and 3.6%.
   * - DR-9
     - medium
     - The retire counters read in band lag the dispatch by about 10 cycles, and each read takes a dispatch slot, so a figure taken between two reads is always below 1,000.
     - Lanes accepted are measured at the request port over a window with no configuration packet, and the counters are read after the window only to confirm retirement (plan, Throughput).
     - ``test=workload`` (prints the figure)
   * - DR-10
     - medium
     - At 4 slices the tag grows to 14 bits, and two ways of tag and parity no longer fit the 28-bit macro. The slice ports widen as well.
     - The split and the port widths follow ``NUM_SLICES``, each way has a 14-bit field without parity, and the 4-slice build is synthesized once before RTL freeze (plan, Address split).
     - ``make synth_4slice``: run again on the frozen RTL (runs/sizing.rst)
   * - DR-11
     - medium
     - Overlapping the write of address a with the read of a+1 hides an idempotent coupling fault from a to a+1, so the shortened test is not March C-.
     - Operations keep March C- order, 10 a word, for about 1,950 cycles in all (plan, Memories and MBIST).
     - ``test=mbist`` on RTL and netlist (prints the cycle figure), ``test=mbist_fault`` with a stuck bit in all 40 macros and in slice 6's tag macro alone
   * - DR-12
     - medium
     - The gated north port registers set the mean clock arrival, and the ungated ones beside them fall about 35 ps outside the 30 ps window at the slow corner.
     - Port registers are never gated, and the L2 output register loads under ``l2_ready`` through a multiplexer (plan, Clock).
     - ``signoff`` clocks at the top (port skew window). On the routed top, timed with sign-off's parasitics, the request inputs' port registers arrive at 575 to 587 ps and the registers that drive outputs at 575 to 587 ps (late arrivals, SS), among the other registers (runs/top-route-6.rst); an earlier reading of 83 ps early compared a late arrival with an early one. Sign-off's clocks check passes on the routed top of the committed flow in its whole run (runs/top-signoff-2.rst): 0 of 2,093 port registers outside the window, the farthest 25.0 ps from the mean at FF against 47.6 ps.

Second review
-------------

A second review of the revised plan found five more cases.
Each is fixed in the specification, and ``test=review`` holds a directed case for every one.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - A miss replaces a valid line whose first update has not yet reached edge 11. Its written bits still read 0000, so the line is dropped without a write-back and the update is lost.
     - Every miss that replaces a valid line waits until the writes ahead of it have landed, then reads the written bits (plan, Hazards and stalls).
     - ``test=review``
   * - SR-2
     - high
     - A kept result, matched only on ``{set, way, word}``, is forwarded into a new line that reuses that set and way after an eviction or a flush.
     - A kept result is forwarded only in the two cycles after its own edge 11 (plan, Hazards and stalls).
     - ``test=review``
   * - SR-3
     - high
     - Updates sent right behind a start-MBIST packet reach the slices while the collars own the SRAMs, and are lost.
     - Once a packet is accepted, the accept stage takes no request until the packet has taken effect (for MBIST, the test has finished and the collars are back in functional mode) and its response has been transferred (plan, Configuration, and interface, Configuration packets).
     - ``test=review``
   * - SR-4
     - medium
     - The vector right behind a write of the window size is checked against the old size.
     - The same hold at the accept stage. Requests held there are not updates in flight when the write's refusal is decided (plan, Configuration).
     - ``test=review``
   * - SR-5
     - high
     - An issue and a merge make two credits due in one cycle, and the slice has a single ``in_credit`` wire, so one credit is lost and the slice slowly runs out of credits.
     - The slice keeps a count of credits owed and returns one per cycle while it is not zero (plan, Combining queue, and interface, Update credits).
     - ``test=review``, ``make model``

Floorplan review
----------------

At RTL freeze the first layout kept two stacked data macros in a slice 74.25 um tall, which left a strip without logic beside each slice column (about 36,000 um2, 27% of the die).
The slice was reshaped wider and lower, and a review of the revised floorplan found five cases.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - FR-1
     - high
     - With the data macros in one row as two facing pairs, the single update datapath (one compare, select, result and write-data bus for four words) puts the one-cycle loop across both channels, about 28 um over two macros on M5 and M6, some 20 to 40 ps at SS against 28 ps of headroom over the 40 ps required on SRAM paths.
     - The update datapath is split by pair, each with its own compare, select, kept results, write address and write data. A kept result only ever serves its own word and pair, so the ports see no change (plan, Update datapath).
     - ``test=hazards`` with the second pair's forwarding cases, equivalence, and ``make sram_slack`` on the reshaped slice (runs/slice-update-split-1.rst, runs/top-outline-2.rst)
   * - FR-2
     - high
     - The denser M8 and M9 mesh read 0.88% and 1.47% in the project's IR check and 3.32% and 3.39% in sign-off's, at one node per slice carrying its whole current, and the reshaped die is about a quarter smaller for the same power.
     - The slice abstract's supply pins are its M6 straps only, the solver's node for each slice is read from its files, and the grid and the feed lattice are sized on the new outline for both readings (plan, Power and IR drop).
     - sign-off's ir check, ``make ir_top`` and ``make ir_sum`` (runs/top-ir-2.rst)
   * - FR-3
     - medium
     - The middle half of a narrower north edge is 136 um in place of 159 um, so the 1,494 request and response pins stand 17% denser, and a 24 um accept fence loses 15% of its area where the first layout's worst routing violations were.
     - The accept fence is 28 um deep and stays under the pins; the head band is sized from its routed demand as well as its area (plan, Top).
     - global and detailed routing of the reshaped top, with congestion before and after (runs/top-outline-2.rst)
   * - FR-4
     - medium
     - A 56 um slice and an 80 um head rounded to rows give a core 352.08 um tall, whose width at 1.3 to 1 (269.51 um) is less than two 129 um slices and the column, so the outline script stops.
     - The outline is derived in rows, from the slice's width and the head band, and the script checks the width (plan, RTL freeze and outline).
     - the outline script and ``make floorplan_check``
   * - FR-5
     - medium
     - The plan gave 7,260 um2 as the die area at 62%, where 62% of the routed contents needs a 7,434 um2 core, and misstated the empty strips (45,000 um2 against 36,100 um2) and the strip above the macros.
     - 62% is the placed utilization that the floorplan check measures, and the figures are corrected (plan, Slice).
     - ``make floorplan_check`` on the placed slice

Dispatch review
---------------

The dispatch stage was rebuilt with one slot for each lane position and slice, a select stage whose registered choice is the grant, 24 spine scan chains and new pin and repair steps in the top's flow.
A review of the revised plan, by reviewers who had only the requirements and the plan, found the cases below.
None needed a change to the RTL, and the plan was corrected for each one that it misstated.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DS-1
     - medium
     - One vector gives all 16 lanes to slice 0, and the next gives lane 15 to slice 0 and one lane to each other slice. The second waits about 15 cycles for slot 15 of slice 0, and the other seven slices sit idle, which the plan's "a slice that has drained its share never waits for a slower one" denies.
     - The plan states that a vector that needs a full slot waits whole and holds the vectors behind it, and that traffic spread evenly over the slices builds no such backlog (plan, Spine pipeline). The requirements ask the rate on evenly spread traffic, which the design meets, so the RTL stays.
     - ``test=workload`` measures the rate on evenly spread traffic; the case itself is not run
   * - DS-2
     - medium
     - A window write is accepted at edge 0 and, with ``req_ready`` driven by a register, a vector at edge 1. The vector is checked against the old window, and the write is then refused because the block is no longer flushed.
     - No change to the RTL: the ``req_ready`` register takes in the packet at the pins, so it is low from the edge that accepts a packet and no request is accepted at edge 1. The plan now says so (plan, Configuration).
     - ``test=review`` (SR-3, SR-4), ``test=config``
   * - DS-3
     - medium
     - The plan registers ``rst_n`` three times before the head's registers, while ``req_ready`` comes from a register, so requests would be accepted for three edges after reset takes hold and be lost.
     - No change to the RTL: the registers of ``req_ready``, ``rsp_valid`` and ``l2_valid`` take ``rst_n`` from the pin as well, as Maipure-VPK interface, Reset, states. The plan now says so (plan, Reset). The testbench checked these outputs only from the eighth edge of a reset; it now checks them from the second, and fails when the accept stage's ready register loses the pin's reset.
     - ``test=reset`` and every other run, on RTL and netlists
   * - DS-4
     - medium
     - The plan's size table (spine 69,426 cells, 15,757 registers) predates the dispatch slots, while its scan table counts 23,746 spine flops, so neither the fit under the sign-off size of a level nor the choice of slice count was shown on the current RTL.
     - The table gives the synthesis of the RTL with dispatch slots: 18,135 cells a slice, 86,036 in the spine, 231,116 in all, 62,954 registers; 134,811 cells at 4 slices. The spine's 24 chains hold at most 990 flops each (plan, Sizes).
     - runs/sizing.rst, ``make floorplan_check`` (chain lengths)
   * - DS-5
     - medium
     - The requirement's 3% of static drop is a target at SS, 0.63 V (18.9 mV), but the plan converts the shares at 0.7 V. 5.5 mV in the slice and 15.0 mV at the top pass the plan's figures and are 3.25% of 0.63 V.
     - The plan gives the shares at 0.63 V. Sign-off judges each level's share at the typical corner. Its ir check at SS on the layout of run dispatch-signoff-1 reads the slice at 0.821% of 0.63 V on VDD, above its 0.8% share, and the top at 0.863%, so the sum at SS, 1.684% on VDD and 1.334% on VSS, stays inside the requirement's 3% (plan, Power and IR drop).
     - runs/ir-ss-1.rst; the slice's share at SS is listed as open
   * - DS-6
     - medium
     - With 209-row slices and 44-row gaps, the slices stand at four different offsets from the M4 track grid, so the pins of most slices are 6 to 12 nm off the top's tracks.
     - No change: the router reaches every slice pin, detailed routing of the top ends with no violation, and sign-off's routing and DRC checks pass on the top.
     - sign-off's ``routing`` and ``drc`` checks of the top
   * - DS-7
     - medium
     - 4,540 um2 of contents over a 7,257 um2 core is 62.5%, and a core at exactly 62% needs a slice 133.38 um wide, not 133.2 um.
     - The figure is corrected. The slice stays at 62.5%, which the floorplan check holds within 3 points of the 62% target (plan, Slice).
     - ``make floorplan_check``
   * - DS-8
     - medium
     - The first flop of each slice chain is a port register, and a register clocked 45 ps ahead of the mean, as the plan allows, would fall outside the port-register window that sign-off checks.
     - No change: sign-off reads the slice's port-register skew at 9.3 ps. The plan's sentence is corrected (plan, Slice ports).
     - sign-off's port-skew figure of the slice
   * - DS-9
     - medium
     - The 40 ps of SRAM slack is given to the flow as setup uncertainty at the macros' clock pins, which does not reach the read-data paths that end at registers.
     - No change: ``make sram_slack`` holds both the input and the read-data paths of every macro to 40 ps at SS on the final layout. The plan's repair table names it (plan, Repair targets).
     - ``make sram_slack``
   * - DS-10
     - low
     - At 4 slices the local index is 22 bits and the line address 20, and a flush cannot wait for an eighth ``sts_flush_done``.
     - No change to the RTL, whose widths and flush wait follow ``NUM_SLICES``. The plan gives the 4-slice widths and waits for every slice (plan, Address split and Configuration).
     - ``make tb-4slice``, ``make synth_4slice``
   * - DS-11
     - low
     - The middle half of the 278.75 um north edge is 139.37 um, not 142 um, and M5 at every second track gives about 1,450 places there, not 1,480.
     - The figures are corrected. The pins are placed between a quarter and three quarters of the die's width (plan, Pins).
     - ``make floorplan_check`` (pin sides)
   * - DS-12
     - low
     - 104 mW over eight slices of 7,460 um2 is 1.74 W/mm2, not 1.3 W/mm2.
     - The figure is corrected. The drop is computed from each instance's power on the layout, not from the density (plan, Power and IR drop).
     - sign-off's ``ir`` check, ``make ir_top``, ``make ir_sum``
   * - DS-13
     - low
     - The slice's M6 pieces are cut at 4.806 um, which lies halfway between a crossing of each rail (2.106 and 7.506 um), not between two crossings of the same rail.
     - The wording is corrected; the cut positions stay (plan, Layers).
     - sign-off's ``ir`` and ``grid`` checks
   * - DS-14
     - low
     - The 128 slots hold 10,880 flops that are clocked every cycle while at most 16 slots load.
     - No change: the requirements ask for clock gating, which the compare register, combining queues and write-back queues have, and set no power limit. Gated slots were laid out once and skewed the head's clock tree (runs/top-dispatch-1.rst).
     - sign-off's ``power`` figure
   * - DS-15
     - low
     - The plan's repair targets name only the tree and the ECO stage, while the top's flow also restores port buffers after the tree and repairs slews after the ECO, and the ECO's hold target was set on a database that the slew stage then changes.
     - The plan names both steps. Sign-off times the database that the slew stage leaves (plan, Repair targets).
     - sign-off's ``slack`` and ``electrical`` checks of the top
