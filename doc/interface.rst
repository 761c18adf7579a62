Maipure-VPK interface
=====================

Maipure-VPK applies atomic-min updates to a visibility buffer held in L2.
Each pixel is one 64-bit word (depth above cluster ID), compared as an unsigned number.
The block accepts a 16-lane vector of updates per cycle, combines lanes that address one pixel, keeps the results in eight L1 slices and writes lines back to L2 as masked atomic-min writes.
Configuration packets travel in band on the request port and are answered on the response port.

Everything on this page is measured at the ports of ``vpk_top`` (the block) and ``vpk_slice`` (the hardened slice).
All ports are synchronous to the rising edge of ``clk``.

Top-level ports
---------------

==================  ===================  =========  ==========================================================
Port                Width                Direction  Meaning
==================  ===================  =========  ==========================================================
``clk``             1                    in         the only clock
``rst_n``           1                    in         synchronous reset, active low
``req_valid``       1                    in         a request (update vector or configuration packet) is offered
``req_ready``       1                    out        the block takes the request at this edge; driven by a register
``req_config``      1                    in         the request is a configuration packet
``req_lane_valid``  16                   in         lane ``i`` carries an update
``req_lane_index``  384                  in         lane ``i`` pixel index in bits ``[24i+23:24i]``
``req_lane_value``  1024                 in         lane ``i`` value in bits ``[64i+63:64i]``
``rsp_valid``       1                    out        a response is offered
``rsp_ready``       1                    in         the engine takes the response at this edge
``rsp_error``       1                    out        the packet was refused
``rsp_data``        64                   out        response data
``l2_valid``        1                    out        a line write is offered
``l2_ready``        1                    in         L2 takes the write at this edge
``l2_addr``         35                   out        32-byte line address in L2
``l2_data``         256                  out        word ``w`` in bits ``[64w+63:64w]``
``l2_mask``         4                    out        word ``w`` is written when bit ``w`` is set
``scan_en``         1                    in         scan shift enable
``scan_in``         88 (56 at 4 slices)  in         scan chain inputs
``scan_out``        88 (56 at 4 slices)  out        scan chain outputs
==================  ===================  =========  ==========================================================

A transfer happens at a rising edge where both valid and ready are high.
Valid, data and error stay unchanged from the first cycle that valid is high until the transfer.
``req_ready`` may be high while ``req_valid`` is low.
``l2_valid`` and ``rsp_valid`` never depend on ``l2_ready`` or ``rsp_ready`` in the same cycle.

Updates
-------

A request with ``req_config`` low is an update vector.
Each lane with ``req_lane_valid`` set carries one update: pixel index ``p`` (24 bits) and value ``v`` (64 bits).
The update sets L2 word ``p`` to ``min(word, v)``, unsigned, once the line holding ``p`` is written back.

Lanes whose index is at or above the window size are dropped and counted in the dropped-lanes register.
Lanes that carry an equal index in one vector are combined to their minimum before they reach a slice.
Updates to one pixel may meet anywhere in the block (one vector, one combining queue entry, one cache line, the write-back queue or L2).
The result is always the minimum of the word's previous value and every accepted update, because the minimum commutes.
The order in which updates are applied is therefore free and not observable.

The L2 line address of pixel ``p`` is the window base plus ``p[23:2]``, modulo 2^35.
Word ``p[1:0]`` of that line is the pixel.

Lines are allocated without a fill from L2.
A newly allocated line reads as all ones in every word, and only the words that received an update are written back (``l2_mask``).
A line is written back when it is evicted or when a flush walks it.
Each written-back word holds the minimum of all updates to it since the line was allocated.
L2 must apply each written word as an atomic minimum, so several write-backs of one line, in any order, give the right result.

Throughput
~~~~~~~~~~

A vector is accepted in every cycle in which the slices can take its lanes, in whatever lane positions they stand.
A lane waits while the block still holds an earlier update for its slice from the same lane position, and its vector and the vectors behind it wait with it.
A slice receives its held updates lowest lane position first.
Each slice retires one update per cycle when every update hits a resident line.
A duplicate-free vector that is spread evenly over the slices (two lanes per slice at 8 slices, four at 4) is therefore accepted every two cycles at 8 slices and every four at 4 on average, and a vector with one lane per slice is accepted every cycle.
At 8 slices, consecutive sweeps (four lanes to each of four slices, then the other four) keep every slice busy as well.
The figure is measured at the request port, as lanes accepted per slice per 1,000 cycles, over a window that holds no configuration packet.

Configuration packets
---------------------

A request with ``req_config`` high is a configuration packet.
Lane 0 carries it: ``req_lane_index[23:20]`` is the operation, ``req_lane_index[7:0]`` the register number and ``req_lane_value`` the data.
Bits ``[19:8]`` of lane 0's index and all other lanes are ignored.
A packet with ``req_lane_valid[0]`` low is refused.

=========  ============  ========================================================================
Operation  Name          Effect
=========  ============  ========================================================================
1          write         writes the register named; only the window base and size can be written
2          flush         writes back every resident line with a written word, then leaves all lines invalid
3          start MBIST   runs March C- on all 40 macros and reports the result
4          read          returns the register named
others     (none)        refused
=========  ============  ========================================================================

Every packet that a reset does not discard returns exactly one response, in the order the packets were accepted.
``rsp_error`` is set when the packet is refused, and a refused packet has no other effect than the response and the refused-packet error bit.
``rsp_data`` is 0 for a write, a flush and a refused packet.

Packets are handled in order with updates.
When the block accepts a packet, it accepts no further request until the packet has taken effect and its response has been transferred.
A packet takes effect once every update accepted before it has left the dispatch stage (flush: once every line is accepted by L2; MBIST: once the test has finished and the macros are back in functional mode).
An update accepted after a packet is therefore checked against the window that the packet set, and never meets a running flush or memory test.

Write
~~~~~

A write is refused unless the block is flushed, that is, no line is resident and no update is in flight.
The block is flushed after reset, after a flush completes and after MBIST, and stops being flushed when an update vector with an in-window lane is accepted.
A write to any register other than the window base and size is refused.

Flush
~~~~~

A flush travels to every slice on the update channel, behind the updates accepted before it.
A slice waits until its combining queue is empty and its pipeline, including any eviction, has drained, then walks its 128 lines, sends each valid line that holds a written word to L2 and clears every valid bit.
The response is sent when every slice has finished and every line has been accepted by L2.
A flush with ``req_lane_valid[0]`` set is never refused.

Start MBIST
~~~~~~~~~~~

Start MBIST is refused unless the block is flushed.
It runs March C- (``{up or down: w0}; up: r0 w1; up: r1 w0; down: r0 w1; down: r1 w0; {up or down: r0}``) on the 32 data macros together and then on the 8 tag macros together, one operation per cycle and never overlapping a write with the next read.
The response is first offered 1,949 cycles after the edge that accepts the packet, at 8 and at 4 slices.
It carries the per-macro fail bits in ``rsp_data[39:0]`` (order as in the MBIST results register) and, in ``rsp_data[63:48]``, the test's length as the controller counts it from its start to its end (1,945 cycles).
All lines are invalid afterwards, and the block is flushed.

Registers
~~~~~~~~~

Registers are read with operation 4.
A register number not in this table is refused.
Counts are sampled in the cycle that the read passes the select stage.

========  ================  ======  ==========================================================================================================================================================
Number    Name              Access  Contents
========  ================  ======  ==========================================================================================================================================================
0x00      window base       R/W     ``[34:0]`` L2 line address of pixel 0; reset 0; a write ignores the data bits above the field
0x01      window size       R/W     ``[24:0]`` pixels in the window; reset 0x1000000 (all pixels); a write ignores the data bits above the field
0x02      status            R       bit 0 flushed, bit 1 MBIST has run, bit 2 MBIST found a fault; reset 1 (flushed)
0x03      MBIST results     R       ``[39:0]`` fail bit per macro: bit ``5s+w`` data macro ``w`` of slice ``s``, bit ``5s+4`` tag macro of slice ``s``; reset 0
0x04      dropped lanes     R       ``[31:0]`` lanes dropped by the window check since reset
0x05      errors            R       bits ``[7:0]`` error of each slice, bit 16 a packet was refused; every bit sticky until reset
0x06      cycle count       R       ``[47:0]`` rising edges from the first edge that samples ``rst_n`` high; a read that finds the block idle returns the count up to the edge that accepts it
0x10+s    retired, slice s  R       ``[31:0]`` updates retired by slice ``s``, ``[63:32]`` cycle count bits ``[31:0]`` sampled in the same cycle
========  ================  ======  ==========================================================================================================================================================

Bits outside a register's field read as 0.

The MBIST test runs in two steps: March C- on the 32 data macros together, then on the 8 tag macros together. The macro test-order list (``make macro_test_order``) gives each macro's bit, step and first and last test cycle.
A retired update is one that slice ``s`` wrote into its data macro.
Updates combined in the spine or merged in a combining queue are not counted separately, so on duplicate-free traffic every accepted in-window lane retires once.
Writes to the window base or size take effect for the first request accepted after the write's response.

Reset
-----

``rst_n`` is synchronous and active low.
It must be held low for at least 8 consecutive rising edges of ``clk``.
Reset clears every valid bit, pointer, credit, counter and state machine in the spine and in every slice, sets the window to base 0 and size 0x1000000, and leaves the block flushed with every line invalid.
It does not clear the data or tag macros, which are never read before they are written.
``req_ready``, ``rsp_valid`` and ``l2_valid`` are low from the edge after the first edge that samples ``rst_n`` low until every stage of the block is out of reset.
A transfer at that first edge takes place, but a request accepted there, and every packet not yet answered, is discarded without a response.
``req_ready`` is first sampled high at the eighth rising edge after the edge that first samples ``rst_n`` high.
An update accepted in the first cycle that ``req_ready`` is high is applied like any other.

Slice ports
-----------

Every slice port is driven and sampled by a register on both sides: the spine's transport and merge registers, and the slice's port registers.
Pulses are one cycle wide.

=====================  =====  =========  ===================================================================
Port                   Width  Direction  Meaning
=====================  =====  =========  ===================================================================
``clk``, ``rst_n``     1      in         clock, and the spine's registered reset
``in_valid``           1      in         an update in this cycle (pulse)
``in_flush``           1      in         a flush in this cycle (pulse, never together with ``in_valid``)
``in_index``           21     in         local index ``{p[23:5], p[1:0]}``
``in_value``           64     in         value
``in_credit``          1      out        one update credit returned (pulse)
``wb_valid``           1      out        a line is sent in this cycle (pulse)
``wb_addr``            19     out        local line address ``{tag, set}`` = ``p[23:5]``
``wb_data``            256    out        the line's four words
``wb_mask``            4      out        its written bits
``wb_credit``          1      in         one write-back credit returned (pulse)
``sts_retire``         1      out        one update written into a data macro (pulse)
``sts_flush_done``     1      out        the slice has finished its flush (pulse)
``sts_error``          1      out        sticky protocol error
``mbist_mode``         1      in         the collars own the macros
``mbist_valid``        1      in         an MBIST operation in this cycle
``mbist_tag``          1      in         the operation is for the tag macro (else the four data macros)
``mbist_write``        1      in         write (else read and compare)
``mbist_addr``         7      in         word address (tag macro: bits ``[5:0]``)
``mbist_data``         1      in         background: every written bit, and every expected bit, equals it
``mbist_clear``        1      in         clear the fail bits
``mbist_fail``         5      out        sticky fail bit per macro: data macros 0 to 3, tag macro 4
``scan_en``            1      in         scan shift enable
``scan_in``            8      in         scan chain inputs
``scan_out``           8      out        scan chain outputs
=====================  =====  =========  ===================================================================

The widths of ``in_index`` and ``wb_addr`` are those of the 8-slice build.
They follow ``NUM_SLICES`` (22 and 20 bits at 4 slices).

Update credits
~~~~~~~~~~~~~~

The spine holds 16 update credits for each slice after reset and sends an update only while it holds one.
The slice returns exactly one credit for each update it receives, when that update leaves the combining queue: it issues, it merges into another entry, or it passes an empty queue.
Two credits can fall due in one cycle (an issue and a merge), so the slice keeps a count of credits owed and returns one per cycle while the count is not zero.
The spine's credits, the updates in flight, the queue's entries and the count owed add up to 16 at every edge, so the queue never overflows.
An update that arrives while the queue is full is a protocol error (``sts_error``).

Flush at the slice
~~~~~~~~~~~~~~~~~~

``in_flush`` arrives behind every update sent before it and uses no credit.
The slice answers with one ``sts_flush_done`` pulse after its last line has been sent and every write-back credit has returned.
An update that arrives during a flush is a protocol error.

Write-back credits
~~~~~~~~~~~~~~~~~~

The slice holds one write-back credit after reset and sends a line only while it holds it.
The line waits in the spine's input register for its row until the merge stage takes it, and the spine then returns the credit.
The slice's write-back queue holds four lines.
When it is full, a miss that must evict a written line waits.

MBIST at the slice
~~~~~~~~~~~~~~~~~~

While ``mbist_mode`` is high the collars drive the macros and the functional pipeline is idle.
The slice clears every valid bit when ``mbist_mode`` rises.
A write operation writes ``mbist_data`` to every bit of the addressed word of each selected macro.
A read operation reads the word and, one cycle later, compares every bit with ``mbist_data`` and sets the macro's fail bit on any difference.
``mbist_fail`` is the registered sticky fail bits and stays valid until ``mbist_clear`` or reset.
