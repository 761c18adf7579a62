Maipure-VPK plan
================

Maipure-VPK is the visibility-buffer atomic combiner of a shader engine's memory pipeline.
It takes a 16-lane vector of atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices and writes lines back to L2 as masked atomic-min writes.
Each pixel is one 64-bit word (depth above cluster ID), compared as an unsigned number.

The block is built on ASAP7 at 1.05 GHz (952 ps) with MBIST and full scan.
It has two levels.
The top level ``vpk_top`` holds the spine and eight instances of the hardened partition ``vpk_slice``.
All eight slices use one abstract, and no slice has a parameter of its own.
The slice count is ``NUM_SLICES`` in the package (8, with 4 also legal), and every width below follows from it and from the other package parameters.

What is seen at the ports and registers, including the packet format, the credits and the reset, is specified in Maipure-VPK interface.
This plan describes how the block produces that behaviour.

Normal operation
----------------

The spine accepts a vector at its port registers, compares all lane pairs, and keeps for each pixel only the lane with the smallest value.
Lanes whose index lies outside the configured window are dropped there.
The survivors wait in dispatch slots, one for each lane position and slice, and each is sent to the slice that owns its address as soon as that slice holds an update credit.

A slice first puts an update into its combining queue, where a second update to the same word merges with it by minimum.
The oldest queue entry then looks up its line in the two-way tag array, reads the word, takes the minimum and writes it back in the same cycle.
A line is allocated without a fill from L2, and an unwritten word reads as all ones.
When a line is replaced or a flush walks it, its written words go to the write-back queue and from there down the spine column to the L2 port.

In steady state on hitting traffic every slice retires one update per cycle, so eight slices take a duplicate-free vector every two cycles.
Because the minimum commutes, no ordering between updates is kept anywhere in the block.

Address split
-------------

The 24-bit pixel index is split as below for the 8-slice build.
At 4 slices the slice field is two bits and the tag grows to 14 bits.

==============  ===================================================
Index bits      Use
==============  ===================================================
``[1:0]``       word within a 4-word line
``[4:2]``       slice
``[10:5]``      set (64 sets of 2 ways, 128 lines a slice)
``[23:11]``     tag (13 bits)
==============  ===================================================

A slice receives the 21-bit local index ``{p[23:5], p[1:0]}`` and sends back the 19-bit local line address ``p[23:5]``.
At 4 slices they are 22 bits (``{p[23:4], p[1:0]}``) and 20 bits (``p[23:4]``), since the widths follow ``NUM_SLICES``.
The spine restores the slice bits from the slice number, and the foot stage adds the window base to form the 35-bit L2 line address.

Each way of the tag macro holds a 14-bit field, so the 4-slice tag fits the same 28-bit word.
In the 8-slice build the top bit of each field is written as 0.
The tag has no parity.

Spine pipeline
--------------

Edges are counted from the edge at which the port accepts the vector.

=====  ==========  ==========================================================================================================
Edge   Stage       Work
=====  ==========  ==========================================================================================================
0      accept      Port registers and a two-entry skid buffer. ``req_ready`` is driven from a register.
1      compare     The head (port register or oldest skid entry, one multiplexer level) feeds 120 address equalities (24 bits), 120 unsigned less-than comparisons (64 bits) over all lane pairs and the window check, and the results are registered.
2      survive     Survivor choice. Survivors enter their dispatch slots.
3      select      For each slice with a credit, its lowest pending slot is cleared and its update (87 bits) registered.
4      transport   A register beside each slice row in the spine column drives the slice's update port.
=====  ==========  ==========================================================================================================

The skid buffer loads every accepted request at its tail, so its load depends on the handshake registers alone.
The head's source is decoded a cycle early into one-hot registers.

A valid lane survives when no other valid lane with the same index has a smaller value, or an equal value at a lower lane number.
The survivor keeps its own value, so no value is multiplexed across lanes.

The dispatch stage holds one slot for each lane position and slice (128 slots at 8 slices, 64 at 4), each with a valid bit and the update's local index and 64-bit value.
A surviving lane needs only the slot of its own position and of its own slice, so a vector leaves the survive stage when each of those slots is free or is being cleared by select in the same cycle.
A vector's lanes for other slices or in other positions never hold it back, so it can overlap the ones before it, which keeps every slice busy when lane positions change from vector to vector, and on consecutive sweeps, where one vector gives four lanes each to slices 0 to 3 and the next gives four each to slices 4 to 7.
A vector that needs a slot still full waits whole, and the vectors behind it wait with it.
When one vector gives all 16 lanes to slice 0 and the next gives lane 15 to slice 0 and one lane to each other slice, the second waits about 15 cycles for slot 15 of slice 0 while the other slices have nothing to do.
Traffic spread evenly over the slices, as in the sustained workload, does not build such a backlog.
When a vector is held, the accept stage's skid buffer holds what arrives while ``req_ready`` falls.

A slot's data loads through a multiplexer under a plain load enable, which is set whenever its lane is valid for its slice and the slot is free or being cleared, whether or not the vector advances.
Only the valid bit waits on the back-pressure of the whole vector, and data loaded into a slot that stays free is never read.

The select stage picks each slice's slot a cycle ahead.
From the slots' state at the next edge it registers a one-hot choice per slice, the lowest lane position that will then be pending for that slice.
The choice is registered only when the slice will hold a credit at that edge, so the choice itself is the grant.
In the following cycle it clears the slot and drives the slice's 16:1 multiplexer over its own 16 slots straight from the register.
Under sustained traffic to one slice a slot in a high position can wait while lower ones refill, which no port can tell from any other order, and a packet waits for every slot to drain.
The update therefore leaves select in the same cycle as with a choice made on the spot.

Update credits
~~~~~~~~~~~~~~

The spine holds 16 credits for each slice, one for each combining-queue entry.
The credit loop runs from the select stage through the transport register, the slice's input register and queue, the slice's credit register and the spine's credit return register, back to select.
It takes about 7 cycles, so 7 credits would sustain one update per cycle.
The other 9 absorb merges, queue stalls and miss bubbles without starving the slice.

Write-back path
~~~~~~~~~~~~~~~

One 283-bit bus (valid, slice number, line address, mask and four words) runs down the spine column from the first slice row to the foot band.
A merge stage beside each row takes the row's two slices and the bus from the row above, and registers the winner.
Arbitration is weighted round-robin.
The stage of row ``k`` (rows counted from 0 at the north) gives the bus from above a weight of ``2k`` and each of its own slices a weight of 1, so each of the eight slices gets an eighth of the L2 slots when all are busy.

A stage takes a line when its output register is empty or is taken in the same cycle by the stage below.
To keep that take from running through every row, the middle row's stage (row 2 of 4, row 1 of 2) has a spare register.
It takes a line whenever the spare is empty and moves the spare into its output register when that is free, so the rows above it never wait on the rows below it in the same cycle.
The foot has a spare register of its own for the same reason, towards ``l2_ready``.
The path still moves one line per cycle into L2.
A slice sends at most one line in five cycles, the loop of its one write-back credit, so at 4 slices the port carries at most 0.8 lines a cycle (a flush of 512 written lines takes about 640 cycles).

A slice holds one write-back credit.
A line that it sends waits in the row's input register until the merge stage takes it, and the credit then returns.
The foot stage adds the window base to the line address and drives the L2 port.
It adds a copy of the window base registered beside the adder, because the register itself sits in the head.
The base changes only while the block is flushed, so the copy's cycle of delay is never seen by a line.
The L2 output register loads under ``l2_ready`` through a multiplexer, not a clock gate.

Slice pipeline
--------------

The edges continue from the spine's count.

=====  ============  =======================================================================================================
Edge   Stage         Work
=====  ============  =======================================================================================================
5      input         Slice port register.
6      queue         16-entry combining queue, fully associative on the local index.
7      tag read      Tag macro read at the set.
8      hit           Two-way compare with the valid bits, LRU update, victim choice, written bits read.
9      data read     Read port of the macro that holds the word, at address ``{set, way}``.
10     read data     Read data registered.
11     update        64-bit compare, minimum, forwarding, write port.
=====  ============  =======================================================================================================

The data write lands at edge 11.
The requirement allows a lane to reach its data write at most 13 cycles after the port accepts it, which leaves two edges spare.

Update datapath
~~~~~~~~~~~~~~~

The update stage, with the registers that feed it, is built once for each pair of data macros, words 0 and 1 and words 2 and 3.
Each pair holds its own copy of the update's value, address and word enables, and has its own compares, select, forwarding multiplexer and kept results.
Its write data and write address go only to the collars of its two macros.
The read data registers stand one a word, and a pair compares only against its own two.
The pair that holds the update's word applies it, and the write enables of the other pair stay low.
A word's edge-11 loop therefore runs through its own pair's registers alone, and can be placed in the channel that the pair's macros face.
A slice-wide copy of the update's valid bit and address sets the written bits and drives ``sts_retire``.

Combining queue
~~~~~~~~~~~~~~~

An arriving update that matches a waiting entry on the local index merges into it by minimum and frees its credit.
The entry that issues in the same cycle is excluded from the match, so an arrival for that word is inserted as a new entry and the pipeline's forwarding orders the two (DR-3).
The oldest entry issues.
When the queue is empty and the pipeline can take an update, the arrival issues at once.

The slice owes one credit for every update that issues, merges or passes the empty queue.
An issue and a merge can fall due in one cycle, so the slice keeps a count of credits owed and pulses ``in_credit`` once per cycle while the count is not zero.

State
~~~~~

=====================  ========  ======================================================================
State                  Bits      Held in
=====================  ========  ======================================================================
Tag, two ways of 14    64 x 28   ``fakeram7_64x28`` behind ``vpk_ram_tag``
Data, word ``w``       128 x 64  ``fakeregfile_128x64`` number ``w`` behind ``vpk_ram_data``, address ``{set, way}``
Valid                  128       flops, one a line
LRU                    64        flops, one a set
Written                512       flops, one a word
=====================  ========  ======================================================================

A line is allocated by writing its tag and clearing its four written bits.
No data macro is written at allocation, because an unwritten word is read as all ones, which is the preset value.
The read data of a word whose written bit is 0 is replaced by all ones before the compare.
The written bits also form the line's L2 word mask.

Victim choice takes an invalid way first, and otherwise the way that the set's LRU bit names.

Hazards and stalls
~~~~~~~~~~~~~~~~~~

No stall holds an update between its data read at edge 9 and its write at edge 11.
The distance from a read to every write that it can miss is therefore fixed, and the rules below depend on it.
Stalls act at the hit stage and before it.

Forwarding.
The results of the last two updates at edge 11 are kept with their ``{set, way, word}`` and written bit, each in the datapath of the pair that applied it.
Since the match takes in the word, a kept result only serves a later update of its own word, in its own pair, and the split into pairs is not seen at the slice's ports.
An update at edge 11 takes the younger kept result that matches its word in place of the read data and the written bit.
This covers repeats one and two issue slots apart, as in P-P, P-Q-P and P-P-P (DR-2).
A read and a write of one address at the same edge return an unknown value from the SRAM, and that read is always one of the forwarded cases.
A kept result is forwarded only in the two cycles after its own edge 11.
After that it is stale, since a later update to that ``{set, way, word}`` may belong to a new line that reuses the way after an eviction or a flush (SR-2).

Tag write.
A miss writes the whole 28-bit tag word, both ways, one cycle after its hit stage, because the macro has no write mask.
The write takes the macro's only port, so one lookup waits a cycle.
The word being written is bypassed, with its valid bits, into the hit stage of every lookup to the same set that read the macro before the write landed, and every tag write is built from the bypassed word (DR-1).

Replacement.
A miss that replaces a valid line waits at the hit stage until the updates ahead of it have passed edge 11, which takes at most three cycles.
Only then does it read the victim's written bits, since a first update still in flight would otherwise leave them at 0000 and the line would be dropped (SR-1).
If any written bit is set, the miss uses its own data-read slot to read all four words of the victim in one cycle into the write-back queue.
The miss's own word needs no read, since every word of the new line is unwritten.
The write-back queue holds four lines, and a miss that must evict while it is full waits.

Flush.
A flush arrives as an ``in_flush`` pulse behind the updates sent before it and uses no credit.
It is a barrier.
The slice waits until its combining queue is empty and edges 7 to 11 and any eviction have drained, then walks the 128 lines in order (DR-5).
Each valid line with a written word is read in one cycle and placed in the write-back queue, and every valid bit is cleared.
``sts_flush_done`` is pulsed once the last line has been sent and the write-back credit has returned.
Because L2 takes one line per cycle for all eight slices, flushing a buffer in which all 1,024 lines are written takes at least 1,024 cycles.

The slice's edge-11 loop is the tightest path of the design: read data register, 64-bit compare, select, forwarding multiplexer, collar multiplexer and the write port's setup.
It must keep the 40 ps of setup slack that the requirements ask of every functional SRAM input and read-data path.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol before the RTL (``make model``).
The messages model covers the update, flush, credit, write-back and MBIST-start messages between the spine and one slice.
The pipeline model covers the slice cycle by cycle with its tables, the forwarding and the stalls stated above, at two updates to one word, one set with an evicting third line, and a flush.
Both check ownership, data, order and deadlock, and each counterexample they find becomes a run of ``test=model``.

Configuration
-------------

Configuration packets are decoded at the accept stage.
Once a packet is accepted, ``req_ready`` stays low until the packet has taken effect and its response has been transferred (SR-3, SR-4).
The ``req_ready`` register takes in the packet at the pins, so it is low from the edge that accepts the packet and no request is accepted right behind it.
Requests held back in this way are not updates in flight, so they cannot cause a window write to be refused.

A packet waits at the select stage until every dispatch slot is empty, which puts it behind every update accepted before it.

==============  ===========================================================================================================
Operation       Handling in the spine
==============  ===========================================================================================================
write           Checked against the flushed flag at the select stage. The window registers feed the survive stage.
flush           Sent as ``in_flush`` to every slice on the update channel. The response follows ``sts_flush_done`` of every slice and the last line's acceptance by L2.
start MBIST     Checked against the flushed flag, then runs the MBIST controller. The response carries the summary.
read            Counts are sampled as the read passes the select stage and returned on the response channel.
==============  ===========================================================================================================

Retired updates are counted in the spine, one counter per slice, from each slice's ``sts_retire`` pulse.
The cycle count is sampled with them in the same cycle.

Memories and MBIST
------------------

=======================  ========  ==============================  ================  ===================
Macro                    Count     Size                            Wrapper           Port use
=======================  ========  ==============================  ================  ===================
``fakeregfile_128x64``   4         8.36 x 33.6 um, two-port        ``vpk_ram_data``  write port, read port
``fakeram7_64x28``       1         14.63 x 6.0 um, single port     ``vpk_ram_tag``   read or write
=======================  ========  ==============================  ================  ===================

The block holds 40 macros.
The kit's simulation models of both macros are wrong or missing, so the project supplies its own.
Their Liberty exists only at the typical corner, so paths through them carry a 10% derate, and every figure that rests on them is an estimate.
The data macros' write mask is tied to all ones.

The MBIST controller sits in the spine's head band.
It broadcasts March C- operations to every slice through registers in the spine column, with equal latency to every slice.
Each macro has a collar (``vpk_mbist_collar``) that multiplexes the macro's inputs, writes through the write port, reads through the read port, compares one cycle later and keeps a sticky fail bit.

The operations keep March C- order exactly.
A write to one address is never overlapped with the read of the next, because that overlap hides an idempotent coupling fault (DR-11).
Each word therefore takes 10 operations.

=====  =====================================  =======  ============
Step   Macros tested together                 Words    Cycles
=====  =====================================  =======  ============
1      the 32 data macros                     128      1,280
2      the 8 tag macros                       64       640
=====  =====================================  =======  ============

With the command pipeline the test takes about 1,950 cycles, against the requirement's limit of 4,000.
The testbench's MBIST run prints ``FIGURE mbist_cycles N``.

Results are read as the 40-bit MBIST results register, in which bit ``5s+w`` is data macro ``w`` of slice ``s`` and bit ``5s+4`` is the tag macro of slice ``s``.
The macro test-order list given to integration keeps that bit order and adds each macro's step and its first and last test cycle at its pins (data macros cycles 8 to 1,287, tag macros 1,288 to 1,927, counted from the edge that takes the start), generated by ``make macro_test_order`` and held against the testbench by ``make macro_test_order_check``.
The slice clears its valid bits when ``mbist_mode`` rises, so every line is invalid after a test.
At the top a test starts only on a flushed block, where every line is already invalid, so this is verified by the slice's own testbench (``tb_slice``).
Its runs ``test=mbist_flush`` and ``test=mbist_lookup`` make every line valid and dirty, run a test through the slice's ports, and then require that a flush writes nothing back and that updates after the test allocate free ways.

Clock, reset and test
---------------------

Clock
~~~~~

The single clock ``clk`` enters at the middle of the south edge, and its trunk runs up the spine column.
Each slice has one clock pin on its spine-facing edge.
The slice's tree is built with the slice alone.
The top's tree delivers each slice pin early by the slice's own insertion delay, so that spine and slice registers are clocked together.
Each SRAM's clock pins hang on a buffer of its own beside the nearest leaf buffer of the register tree, and the macros are clocked about 40 ps after the registers' mean at SS.
The write paths into the macros need that delay for their setup, and the macros' 50 ps input hold is met with hold buffers.

Port registers are never behind a clock gate, since sign-off holds every register on a port path to within 30 ps of the mean clock arrival (DR-12).

Modes
~~~~~

===========  ========  ================================  ===============================================================================
Mode         Period    Case analysis                     Paths timed
===========  ========  ================================  ===============================================================================
``func``     952 ps    collar select 0                   functional logic, the SRAMs' functional inputs, ``scan_en`` over ten cycles
``mbist``    952 ps    ``scan_en`` 0, collar select 1    MBIST broadcast, collars and macro inputs
``shift``    10 ns     ``scan_en`` 1                     scan chains and scan ports
===========  ========  ================================  ===============================================================================

``scan_en`` changes only while the clock runs at the shift's 10 ns, more than ten functional periods, so the ``func`` mode times its paths to every scan flop's SE pin and every clock gate's test enable as a multicycle of 10 for setup and 9 for hold.
The scan shift bench asserts that spacing of the clock edges around each change of ``scan_en``.
With ``scan_en`` free, the ``func`` mode also times the scan flops' SI pins at 952 ps.

The collar select is the output of the MBIST controller's mode register, and its copies in the slices follow ``mbist_mode``.
Each of these registers is an ASAP7 flop instantiated behind the wrapper ``vpk_mode_register`` (``u_mbist.u_mode_register.u_flop`` at the top, ``u_collar_select.u_flop`` in a slice).
The case analysis names that flop's QN pin, which keeps its name through every synthesis run, and a mode's constraints stop with an error when the pin is missing.
Clock uncertainty is 30 ps for setup and 8 ps for hold in every mode.

Reset
~~~~~

``rst_n`` is synchronous and active low, so every register can be an ASAP7 scan flop, none of which has an asynchronous reset.
It is registered at the port in the foot band and once more before it is spread over the die.
Each spine unit and each row registers it again beside its own registers, so that no reset net crosses the die in one cycle.
A slice takes it through a register beside its row and the slice's own port register, the same stages as the transport, and therefore enters and leaves reset one cycle after the spine's units.

A pulse that a slice sends just before its reset takes hold (a credit, a write-back line or a status pulse) reaches the spine's counters through the slice's output register and the spine's return register.
It can arrive up to three cycles after the spine's units entered reset, and the spine must still be in reset to discard it.
The minimum reset length is set at 8 cycles, which covers that with margin.
The testbench's reset runs use exactly that length.
The registers of ``req_ready``, ``rsp_valid`` and ``l2_valid`` also take ``rst_n`` straight from the pin, so these outputs are low from the edge after the first edge that samples it low, and not only once the registered reset arrives.
After reset ends, ``req_ready`` rises once every stage is out of reset.

Reset clears the state that Maipure-VPK interface lists.
Every valid bit, pointer, age bit, counter and credit sits on an ungated clock, or its gate enable includes the reset, so the reset reaches it from any start state (DR-6).
Only data fields are gated, and none of them is read while its valid bit is clear.
The macros are not cleared.

Clock gating
~~~~~~~~~~~~

Clock gates are ICG cells behind the wrapper ``vpk_clock_gate``, whose test enable is ``scan_en``.
They gate the data fields of the spine's compare register, of each combining-queue entry and of each write-back queue entry.

Scan
~~~~

Scan flops are swapped in after the floorplan and stitched by location after the first global placement.
Every chain stays within one partition and holds at most 1,000 flops.

============  =======  =======================  ===============  ====================================
Partition     Chains   Flops                    Flops a chain    Top ports
============  =======  =======================  ===============  ====================================
spine         24       23,746                   989 or 990       ``scan_in[23:0]``, ``scan_out[23:0]``
slice ``s``   8        4,901                    612 or 613       bits ``24+8s`` to ``31+8s``
============  =======  =======================  ===============  ====================================

The top has 88 chains, with the flop counts of the synthesized netlists.
Chain ``c`` of slice ``s`` is slice port ``scan_in[c]`` and top port ``scan_in[24+8s+c]``, and likewise for ``scan_out``.
The chains are the same netlist in both slice orientations, and scan shift is simulated through every chain at the top.

Floorplan
---------

Slice
~~~~~

The slice is sized from its placed contents at 62% utilization, counting cells, taps and macros over the core, which is the figure that the floorplan check measures.
The figures below are those of the placed slice with the update datapath split by pair (run top-outline-2, in runs/).

=================================================  ==============
Item                                               Area (um2)
=================================================  ==============
placed cells, scan flops and port buffers          3,290
taps                                               38
four data macros (8.36 x 33.6)                     1,124
tag macro (14.63 x 6.0)                            88
total                                              4,540
core at 62.5%                                      7,257
=================================================  ==============

The outline is derived in rows of 0.27 um and sites of 0.054 um.
The data macros stand in one row, so the height is one macro (33.6 um) with its 2 um halo, a strip of about 19.5 um above it for logic, and the core margin of two rows at each side.
That gives 209 rows, an outline 56.43 um tall and a core 55.35 um tall.
The width is then the smallest that the top's aspect ratio and die goal allow (below): 2,448 sites, 132.192 um, with a core 131.112 um wide.
The slice is 132.192 x 56.43 um (7,460 um2), and its placed utilization is 62.5%.
A core at exactly 62% would make the slice 133.38 um wide, and the die, at 1.3 to 1, would then exceed its 102,000 um2 goal.

The four data macros stand at the east edge in one row, as two facing pairs: words 0 and 1, then words 2 and 3, with word 3 flush with the core's east edge.
Within a pair the first word is mirrored, so the two pin edges face each other across a datapath channel of about 11 um that holds the pair's part of the update stage and its collars.
Each pair has its own update datapath, so a word's one-cycle loop stays inside its pair's channel.
A mirrored macro stands at a site count of 3 modulo 8 and an unmirrored one at 2 modulo 8, offsets of the pin edge to the M3 and M5 tracks that route without violations.
The tag macro (14.63 x 6 um) stands on the south edge just west of the row, near the queue and the hit logic.
The queue, the lookup and the write-back queue fill the region between the ports and the macros (about 60 um) and the strip above the macros.
Short rows beside the macros hold taps within the kit's tap distance.

Every signal pin is on the spine-facing edge, which is the west edge in R0.
The slice has about 410 pins, spread evenly over the M4 tracks of the core's height.
M4 is horizontal, so it meets that edge at a right angle, and its 0.048 um pitch gives about 1,150 tracks over 55 um, one pin to every two or three.
From south to north the edge carries the update channel beside the queue and the tag macro, then status, reset and MBIST, then the write-back channel.
The clock pin is at the middle of the edge, and one scan pair is placed in each eighth of it, so that each chain starts and ends beside its own band of the slice.

Top
~~~

===============  ================================  ==========================================================================
Region           Size                              Contents
===============  ================================  ==========================================================================
head band        276.6 x 88.0 um, north            port registers under the request pins (accept fence 28 um deep), compare and survive, dispatch and select, configuration and response, MBIST controller
spine column     12 um wide, between the slices    each row's merge stage beside the row, the write-back bus, clock trunk
slice rows       4 rows of 2 slices                left column MY, right column R0, 11.88 um between rows
row gaps         11.88 um, between slice rows      each row's transport, status and spare registers in the gap below it, and the part of the next row's merge stage that the column cannot hold beside it
foot band        276.6 x 11.9 um, south            L2 output stage and window add, scan and reset port registers
===============  ================================  ==========================================================================

The left slices are mirrored (MY), so every slice's ports face the spine.
Slice ``s`` sits in row ``s/2`` (rounded down, counted from the north), in the left column for even ``s`` and the right column for odd ``s``.
The two slice columns and the spine column fill the core's width, and no strip without logic is left beside them.

The spine column is a channel between slices, so it is held to the requirement's 12 um like the channels between rows.
The spine's logic is placed in the head and foot bands, and the column holds only the registers that must sit beside each row (DR-7).
The rows stand the full 12 um apart that the requirement allows, less the rounding to whole rows, because the column alone cannot hold a row's registers and the wires that pass it.
A row's merge stage stands in the column, where the two slices' write-back pins and the bus meet bit by bit, and its transport, status and spare registers stand in the gap below it, beside the slices' update pins.
Beside a 56 um row the column holds about 500 um2 of merge stage at 93%, so the merge fence also takes a strip 20 um to each side of the column in the lower half of the gap above the row (for the first row, the foot of the head band), where the slices' write-back pins end.
The updates for the lower rows can then run on M7 over the slices and turn into the gaps.

The die's height follows from the four slice rows and the bands, and its width from the height and the required aspect ratio.
The head band is 88.02 um (326 rows): with the slice 132.192 um wide, that is the least head for which the core at 1.3 to 1 is as wide as two slices and the column.
A head of 80.73 um (299 rows) fits slices 128.7 um wide, which hold the split update datapath at 64.2% placed utilization.
The accept fence is 28 um deep under the middle half of the north edge, where the request pins stand 17% closer than in the first layout (FR-3).
The foot band's 12 um gives about 430 horizontal tracks on M4 and M6, enough to spread the 297 L2 signals from the column to their pins.

The bands round to whole rows (0.27 um) and the spine column and the gaps between rows round down to whole sites and rows, so that they never exceed the 12 um limit.
The core margin is 20 sites at each side and two rows at the top and bottom.

===========================================  =========  ==========
Item                                         Width      Height
===========================================  =========  ==========
core margin, both sides                      2.16       1.08
slice columns, 2 x 132.192                   264.38
spine column                                 11.99
rounding beside the slice columns            0.22
head band, 326 rows                                     88.02
slice rows, 4 x 209 rows                                225.72
channels between rows, 3 x 44 rows                      35.64
foot band, 44 rows                                      11.88
die                                          278.75 um  362.34 um
===========================================  =========  ==========

The die is 101,002 um2 (0.1010 mm2) and 1.30 times as tall as wide.
These figures follow the slice's outline and are fixed at RTL freeze (below).

The column's buses carry up to about 900 signals between the first and second rows (six slices' update ports, the 283-bit write-back bus, the first row's scan chains, and status and MBIST lines).
The column's 12 um gives about 770 vertical tracks on M3, M5 and M7, and its own registers need a good part of them.
The buses therefore also run on M7 over the inner 30 um of each slice, where about 900 more tracks lie, and the top's M7 straps are kept sparse there.

Pins
~~~~

The request, ready and response pins (1,494) take the middle half of the north edge, 139.37 um.
M5 at every second track gives about 1,450 places there, too few, so the pins alternate between M5 and M7.
The L2 channel and the scan ports are on the south edge, with ``clk`` and ``rst_n`` at its middle.

Layers
~~~~~~

===========  ============================  =============================================
Level        Signals                       Power
===========  ============================  =============================================
slice        M1 to M6                      M1 and M2 rails, M5 and M6 straps, pins on M6
top          M1 to M7                      M7 straps over the slices, mesh on M8 and M9
===========  ============================  =============================================

M8 and M9 carry nothing but power.

The top's M7 straps stand in pairs every 10.8 um, VDD and VSS 5.4 um apart, placed symmetrically about the middle of the spine column.
The slices of the left column are mirrored, so a slice meets the same strap positions in either column, 2.106 um plus a multiple of 5.4 um from its own west edge, with the two rails swapped between the columns.
The slice's abstract states each supply pin as its M6 straps cut into pieces at 4.806 um plus a multiple of 10.8 um, halfway between a crossing of each rail, so that every inner piece holds exactly one crossing of its rail in either column.
The end pieces, which would be shorter than 10.8 um, join their neighbours.
Together the pieces are the whole strap, so any M7 strap still lands on a pin, and a grid of each rail no more than 10.8 um apart reaches every piece.

Budgets
-------

Top ports
~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, with minimum delays of 0 for hold at the fast corner.
The registers are the top's own: the top's sign-off times the slices as macros, and the flat timing of both levels sets the port delays against the same mean, leaving out the slices' registers, which lie behind the slices' own port registers.
In the functional and MBIST modes the scan ports' paths get ten cycles, since they serve only the 10 ns shift (a multicycle of 10 for setup and 9 for hold; ``make scan_ports`` proves that the scan inputs reach only scan flops' SI pins).

==============================================  =========  =========  =======================================================
Ports                                           Outside    Inside     Use of the inside budget
==============================================  =========  =========  =======================================================
north (``req_*``, ``rsp_*``)                    620 ps     302 ps     about 250 ps for buffer and wire to the port register
south (``l2_*``, ``scan_*``, ``rst_n``)         430 ps     492 ps     ``l2_ready`` fans out to about 300 multiplexer enables
==============================================  =========  =========  =======================================================

The inside figure is the period less the outside delay and 30 ps of uncertainty.
On the north side the flop's setup and the derate take the rest, so the accept registers are placed under the request pins and the compare starts one cycle later.

Slice ports
~~~~~~~~~~~

Every slice port is registered on both sides, by the spine's transport and merge registers and by the slice's port registers.
One split holds in every mode, the layout's own modes (``flow`` and ``abstract``) included, so the slice's layout and timing views are built to the budgets that sign-off holds.

==================  =======================  ============  ==========================================
Ports               Outside                  Inside        Hold (outside minimum)
==================  =======================  ============  ==========================================
inputs              640 ps                   282 ps        0
outputs             580 ps                   342 ps        -66 ps: held 66 ps past the mean
scan inputs         9190 ps (10 cycles),     300 ps        0
                    9670 ps in shift,
                    622 ps in the layout
scan outputs        as the scan inputs       300 ps        -22 ps
==================  =======================  ============  ==========================================

The reshaped top's eight routed contexts took up to 600.0 ps before an input and 540.7 ps after an output (runs/top-outline-2.rst), from which the input and output budgets were set.
Its capture registers asked the write-back outputs to hold up to 61.4 ps past the slice's mean clock arrival, because the top's hold repair had counted on each output's own clock-to-output from the slice's timing view, which is longer than the budget on most pins.
The outputs now hold 66 ps and the scan outputs 22 ps, and the top's flow takes the slices' clock-to-output 10% early (5% above the on-chip variation derate), so that the top supplies the rest of the hold itself; the contexts then ask 51.9 ps and 14.4 ps at most (runs/top-crossings-1.rst).
The scan ports' 300 ps inside cover the wire to a chain's first port register and two hold buffers in front of it.
In the mission and memory-test modes the scan ports get the top's ten-cycle multicycle, with the same reason (``make scan_ports`` proves that the scan inputs reach only scan flops' SI pins); the shift's 10 ns period gives them the rest of the cycle.
The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load at each pin, as at the top.

The scan ports are the exception.
They connect to the top's scan ports on the south edge, so a chain of the first row crosses about 300 um of the die outside the slice, which took about 215 ps of repeated wire after the first clock tree (run top-cts-1), against the 492 ps that the top's scan ports leave inside; on the routed top, with the chains' hold repair, the outside reached 1,239.5 ps, which the shift's period and the ten-cycle multicycle hold.
The slice therefore keeps its scan paths to 300 ps, with each chain's first and last flop beside its pins.

One set of budgets holds in all eight placed contexts because the spine's registers for a slice sit in the column beside that slice's own row.
The path from such a register to any pin of the slice is at most about half the slice height along the column and the width of the column across it, about 45 um, in every row and in both orientations.
On the first routed top that wire and the register's clock-to-output reached 559.8 ps on one status output of one row, which the split holds.
The residual skew between the two levels' trees counts against the margin, and the flat timing of both levels with extracted parasitics checks every context.
The slice budgets are the project's own and are not locked.

Repair targets
~~~~~~~~~~~~~~

The flow repairs timing after the clock tree on estimated wires, not after global routing (there it buffered nearly every net for margins that no limit asks for), and in an ECO stage on the routed database with its own extraction.
At the top, every input port that the repair after the tree leaves without a buffer gets one again, and a last stage after the ECO buffers every pin whose slew on extracted wires comes within 15% of its limit and routes the buffers incrementally; sign-off times the database that it leaves.
Sign-off extracts again and times the top with the slices' timing views, so the ECO stage aims above zero by the gap measured between the two on the same layout.

======================  ============  ================================  =======================================================================================================================================================
Stage                   Setup target  Hold target                       Reason
======================  ============  ================================  =======================================================================================================================================================
after the clock tree    10 ps         15 ps                             estimated wires
slice ECO               10 ps         5 ps                              sign-off read the slice at +53.1 ps and +8.2 ps where the stage read +27.4 and +9.0 ps in the layout's own mode
slice SRAM input paths  40 ps more    as above                          the requirement's 40 ps, as setup uncertainty at the macros' clock pins in the layout's own mode; ``make sram_slack`` holds input and read-data paths to 40 ps
top ECO                 10 ps         12 ps; slews 20% under the limit  sign-off read hold 6.7 ps below the stage (-2.5 against +4.2 ps, runs/top-signoff-5.rst); with 12 ps it reads +3.4 ps (runs/top-eco-2.rst) and +6.1 ps (runs/top-crossings-1.rst)
======================  ============  ================================  =======================================================================================================================================================

Power and IR drop
-----------------

===========================  ==================  ==============
Source                       Power               Note
===========================  ==================  ==============
data macro                   3 mW each           requirement
tag macro                    1 mW each           requirement
one slice's macros           13 mW
eight slices' macros         104 mW              1.74 W/mm2 over the slices
whole block                  about 160 mW        planning figure, about 1.5 W/mm2
===========================  ==================  ==============

The logic's power is measured from the workload run's activity on the final netlist, and the whole-block figure is replaced by it.

The requirement allows 3% static drop on each rail at SS, 0.63 V, which is 18.9 mV.
The drops of the two levels add, so the 3% is shared as 0.8% inside the slice, from its M6 pins to its cells, and 2.2% at the top, from the feed points to the slice pins and the spine's cells, 5.04 mV and 13.86 mV at 0.63 V.
Sign-off judges each level's share at the typical corner, 0.7 V, with the macros' stated power.
At SS the same power draws about a ninth more current from a lower supply, so the same grid reads about a quarter more in percent, and the sum of both levels' worst drops at SS must stay at or under 3%.

The block has no pads.
The analysis assumes that the chip feeds the top on its M9 straps through pad-sized clusters of points, about 16 um across, standing in for the chip's bumps.
The sites stand on a lattice from 10 um inside each edge at no more than 35 um a step, VDD and VSS alternating as on a checkerboard, so each rail has a site for about every 2,500 um2 and a row of sites near every edge, and no strip of the die is fed from one side only.
A single feed point per bump concentrates each bump's current in one via stack and reads about 2.7% at about this power density (DR-8), which would leave almost nothing for the slice.
The chip team must confirm that its bump and redistribution plan delivers current to the block at least this well.

Throughput
----------

Each slice retires one atomic per cycle on duplicate-free traffic, spread evenly over the slices, that hits resident lines.
Eight slices then take one 16-lane vector every two cycles.

The figure is measured at the request port, as lanes accepted per slice, over a window that holds no configuration packet (DR-9).
The testbench's workload run prints ``FIGURE slice_atomics_per_kcycle N``, the least over the slices of updates accepted per 1,000 cycles in a steady window, and the top's goal holds it at 1,000 or more.
Its vectors give two lanes to every slice in lane positions drawn afresh for each vector, since a dispatch stage that holds lanes by position can keep up with fixed positions and still fall behind on shuffled ones.
The window spans 4,000 cycles at the required rate, after a warm-up of 64 vectors.
Each of its ends is the mean over 16 vectors, because the port takes vectors in uneven gaps (1 and 3 cycles around a mean of 2) and a single vector's edge would move the figure by one.

The retire counters read after the window confirm that each slice retired its share.
In-band reads cannot give this figure, since each read is a packet that waits for every dispatch slot to drain, and the counters lag the dispatch by about 10 cycles.

The same run covers the other cases of the requirement.
They stay in one run because sign-off takes at most twelve bench runs.

==========================  ==========================================================  ===================================
Case                        Traffic                                                     Pass
==========================  ==========================================================  ===================================
busy slice                  16 lanes to slice 0, then lane 15 alone to slices 1 to 7    a vector accepted at every edge
consecutive sweeps          four lanes to each of slices 0 to 3, then to 4 to 7         ``sweep_atomics_per_kcycle``
                                                                                        1,000 or more
one lane to every slice     one lane to each slice, positions drawn afresh, straight    ``single_lane_vectors_per_kcycle``
                            behind the sweeps                                           1,000 or more
==========================  ==========================================================  ===================================

``make tb-4slice`` runs the workload on the package with ``NUM_SLICES`` = 4, where a sweep gives four lanes to every slice and the busy-slice case uses slices 1 to 3.

Misses cost throughput.
Each miss blocks one lookup for its tag write, and a miss that replaces a valid line waits up to three cycles for the writes ahead of it.
The figure for uniformly random traffic is taken from the reference model and has not been measured yet.

Sizes
-----

Synthesis at the slow corner, with register names kept, gives these counts for the RTL with dispatch slots.
They replace the planning estimates of 34,000 cells a slice, 36,000 in the spine and 310,000 in all.

====================  ===============  ==========  =======
Part                  Cells            Registers   Macros
====================  ===============  ==========  =======
one slice             18,135           4,901       5
eight slices          145,080          39,208      40
spine                 86,036           23,746      0
block                 231,116          62,954      40
====================  ===============  ==========  =======

The slice is about half the estimate, because its tables (valid, LRU and written bits) and queues are smaller in cells than the estimate allowed.
The spine is more than twice the estimate, because the all-pairs compare (about 23,000 cells), the accept stage with its skid buffer (about 16,000 cells) and the 128 dispatch slots with their load multiplexers (about 11,000 registers) are larger than allowed.
No logic was added or removed to approach the estimates.
At 4 slices the block has 134,811 cells (62,559 in the spine and 18,063 a slice), farther from the planned total than the 8-slice build, so ``NUM_SLICES`` stays at 8.
The counts, the scripts that made them and the choice are recorded in runs/.

RTL freeze and outline
----------------------

The RTL is frozen at commit f808e9e; later RTL changes need a reason from a report, a review or a failing test.
The 4-slice build was synthesized once more on the frozen RTL (runs/sizing.rst, DR-10).

The first layout kept the slice 74.25 um tall and gave an outline of 97.74 x 74.25 um for the slice and 318.17 x 413.64 um (131,607 um2) for the die, with a strip without logic beside each slice column.
The reshaped outline, derived in rows above, is held by the goals on ``die_area_um2``:

==========  ======================  ============  ============  ==========================================
Level       Outline                 Area          Goal          Run
==========  ======================  ============  ============  ==========================================
vpk_slice   132.192 x 56.43 um      7,460 um2     7,600 um2     top-outline-2 (62.5% placed utilization)
vpk_top     278.748 x 362.34 um     101,002 um2   102,000 um2   top-outline-2 (88.02 um head band, 1.30 tall)
==========  ======================  ============  ============  ==========================================
