Protocol models
===============

Two Murphi models check the slice protocol before the slice pipeline RTL exists.
The message model (``model/vpk_protocol.m``) follows updates, flushes, credits, write-backs and the start of MBIST between the spine, one slice and L2.
The pipeline model (``model/vpk_pipeline.m``) follows one slice edge by edge, with its tables, the stalls and the bypasses of Maipure-VPK architecture, Slice pipeline.
Both are synchronous: one rule firing is one rising edge of ``clk``, and every register reads the values it had before the edge.
The inputs of each edge (the engine's request, ``l2_ready``, a returning write-back credit, a busy pipeline in the message model) are the rule's parameters, so every timing of the inputs is explored.

``make model`` builds both with rumur from Debian's packages (version 2025.02.02), compiles the generated C with ``-O2 -mcx16`` and runs it on 4 threads.
It fails when either model reports an error, when a cover is not reached, or when a run takes more than five minutes.
``make model-faults`` runs each model once more with one fix switched off and fails unless every such variant reports an error.
Results and traces go to ``build/model``.

Values are small integers.
The largest value stands for the preset (all ones), and every update carries a smaller one, so the minimum is visible in every word.
Fields that a register does not hold in a given state are undefined (rumur's ``undefine``), and reading one is an error of the model.

Message model
-------------

The spine holds the accept register, the survive stage with the window check, one dispatch position, the select stage where packets take effect, the transport register, the credit return register, the row input register of the write-back path, the merge stage and the L2 output register.
The slice holds its input register, the combining queue, one pipeline register that applies an update to the line, one line of two words with its written bits, the write-back queue, its write-back credit and the flush walk.
A miss that replaces a written line pushes it into the write-back queue and stalls while that queue is full.
The pipeline register may be busy in any cycle (a parameter of the edge), which stands for the stalls that the pipeline model follows in detail.

============================  =====  ===============================================
Size                          Value  Design value
============================  =====  ===============================================
slices                        1      8
update credits, queue depth   3      16
write-back queue              1      4
lines in the slice            1      128
words                         3      512
values                        2      2\ :sup:`64`
============================  =====  ===============================================

The words are pixels 0 and 1 of line A and pixel 0 of line B.
The engine sends three updates, one flush, one MBIST start and one window-size write, in any order and with any gaps.
Three credits are the fewest at which two credits fall due in one edge, since that needs two queued entries and a repeat of the younger one.
The window-size write sets a window that holds line A only.
After the last request and a drained block the model starts again from reset.

The intended design passes: 1,029,874 states in about 35 s.

Pipeline model
--------------

The slice has one set of two ways and three lines, so a third line evicts.
Line 0 has two words, lines 1 and 2 use one word each.
Each edge moves the registers of the plan:

=====  =================  ===================================================================================
Edge   Register           Work in the model
=====  =================  ===================================================================================
5      input              update or flush from the spine, sent only while the spine holds a credit
6      combining queue    match excludes the entry that issues this edge, merge by minimum, oldest issues, empty queue bypassed
7      tag stage          tag word read, the lookup is blocked at an edge where a tag word is written
8      hit stage          compare with valid bits, victim choice, LRU written
9      read stage         leaves the hit stage, tag word and valid bits written for a miss, data and written bit read
10     update stage       read register
11     write              forward the younger matching kept result, minimum, data and written bit written
=====  =================  ===================================================================================

A miss that replaces a valid line waits in the hit stage until the read and update stages are empty, then reads the written bits and the line at the edge where it leaves.
If any bit is set the line goes to the write-back queue, and a full queue holds the miss.
The two kept results age every edge, a bubble included, so each one is forwarded only at the two edges after its own write.
A read of a word that is written at the same edge returns an undefined value.
The flush waits for an empty queue and empty stages 7 to 11, then walks the two ways one per edge and responds once the write-back queue is empty and its credit has returned.
L2 takes a sent line at once, and the write-back credit returns at any later edge.

============================  =====  ======
Size                          Value  Design
============================  =====  ======
sets                          1      64
ways                          2      2
words a line                  2      4
queue depth, update credits   2      16
write-back queue              1      4
values                        2      2\ :sup:`64`
============================  =====  ======

The spine sends four updates and one flush, in any order and with any gaps.
Four updates are the fewest that make two lines resident and then miss on a third.
The intended design passes: 960,762 states in about 20 s.

Checks
------

================================  ========  ==============================================================================
Check                             Model     Fails when
================================  ========  ==============================================================================
no update lost                    both      at a flush response, an L2 word differs from the minimum of the in-window updates accepted before it
no phantom value                  both      an L2 word is below the minimum of the accepted updates
update credits conserved          both      spine credits, updates in flight, queue entries, credits owed and credit pulses do not add up to the depth
queue overflow                    both      an update arrives at a full combining queue
write-back credit conserved       messages  the slice's credit, a sent line and the returning pulse do not add up to one
unexpected message                messages  an update during a flush or MBIST, a credit that is not owed, a line while the row input register is full
response                          messages  ``rsp_error`` differs from what the specification gives for the packet
right line                        pipeline  an edge-11 write goes to a way that is invalid or holds another line
forward from the right line       pipeline  a kept result of another line is forwarded into an update
defined data                      pipeline  an update or a write-back uses a read that met a write at the same edge
first write never behind          pipeline  a miss that evicts a line sits in the hit stage while the line's first write is still ahead of it
deadlock                          both      every possible next edge leaves the state unchanged (rumur's stuttering check)
================================  ========  ==============================================================================

Each model also has covers that must be reached, among them two credits owed, a miss held by a full write-back queue, a flush behind queued updates, back-pressure from L2 into the merge stage, a lookup right behind a tag write, an eviction that waits for a write to its own victim, and an update forwarded from the older kept result.

Results without the fixes
-------------------------

Each switch sits at the head of its model.
``make model-faults`` runs each variant on one thread, so each trace is the shortest.

========================  ========  =====================  =======================================  =======
Variant                   Model     Fix left out           First error                              States
========================  ========  =====================  =======================================  =======
protocol_credit_wire      messages  count of credits owed  update credits conserved                 80,898
protocol_credit_deadlock  messages  count of credits owed  deadlock (conservation check removed)    967,680
protocol_flush_barrier    messages  flush barrier          update lost at flush                     310,088
protocol_mbist_hold       messages  hold behind a packet   response differs from the specification  26,438
protocol_window_hold      messages  hold behind a packet   response differs from the specification  14,226
pipeline_queue_exclude    pipeline  DR-3                   update lost at flush                     518,420
pipeline_tag_bypass       pipeline  DR-1                   update applied to the wrong line         24,781
pipeline_forward_two      pipeline  DR-2                   unknown read data used                   234,853
pipeline_evict_wait       pipeline  eviction wait          unknown value written back               359,732
pipeline_flush_barrier    pipeline  DR-5                   update applied to the wrong line         24,066
========================  ========  =====================  =======================================  =======

Counterexamples
---------------

Words are written as line and word (A0, A1, B0 in the message model, L0.0, L0.1, L1, L2 in the pipeline model), values as ``word=value``.
Each trace becomes a directed test at the top level (tests/cases, files ``model_*.rst``).

**One credit wire without a count (credit_wire).**
A0=0, A1=0 and A1=0 are accepted in three edges.
The pipeline is busy for two edges, so A0 and A1 wait in the queue.
At the next edge A0 issues and the repeat of A1 merges into its entry, two credits fall due and one pulse is sent.
With the conservation check removed, the same loss repeats until the spine holds no credit and the block stops (deadlock).
Test: ``model_credit_wire``.

**Flush without its barrier (protocol_flush_barrier).**
A0=0 is accepted, then a flush.
The update waits in the queue behind a busy pipeline while the flush arrives, the walk finds no line and the slice reports done.
A0 then allocates line A after the walk, and the flush response is sent with L2 still at the preset.
Test: ``model_flush_queue``.

**MBIST start without the hold (protocol_mbist_hold).**
Start MBIST is accepted on a flushed block and A0=0 is accepted at the next edge.
The update passes the survive stage before the packet takes effect and clears the flushed state, so the start is refused, although the specification gives an accepted start and the update after it.
Test: ``model_mbist_hold``.

**Window write without the hold (protocol_window_hold).**
A window-size write is accepted on a flushed block and A0=0 at the next edge.
As above, the update is window-checked against the old window and clears the flushed state first, so the write is refused.
Test: ``model_window_hold``.

**Arrival merged into the issuing entry (pipeline_queue_exclude).**
L0.0=0 misses and its tag write blocks the next lookup, so L0.1=1 waits in the queue.
L0.1=0 arrives at the edge that entry issues, merges into the leaving entry and is lost.
After the flush L2 holds L0.1=1.
Test: ``model_queue_exclude``.

**Stale tag behind a miss (pipeline_tag_bypass).**
L0.0=0 and L1=0 arrive at consecutive edges on an empty set.
L0.0 misses and takes way 0.
L1 read the tag word before that write and, without the bypass, sees both ways invalid, takes way 0 too and writes the tag word with L1 in way 0.
L0.0's write then lands in way 0 under line 1.
Test: ``model_tag_bypass``.

**One forward register (pipeline_forward_two).**
L0.0=0 three times: the first misses, the second follows at the next edge, the third after the blocked lookup.
The third update reads the data macro at the edge where the second writes it and gets an unknown word.
The blocked lookup puts a bubble between the second and third update, so at the third update's write edge the single kept result is empty, and the second update's result, which would match, is no longer kept.
Test: ``model_forward_two``.

**Eviction without the wait (pipeline_evict_wait).**
L0.0=0 twice, L1=0, then L2=0.
L2 misses and evicts line 0 while the second L0.0 update is at its write edge, so the line read meets the write and an unknown word goes to the write-back queue.
In a run on four threads the same variant also stopped on a kept result of line 0 forwarded into line 2 at the same way and word (review case 2).
Test: ``model_evict_wait``.

**Flush walk while an update is in the pipeline (pipeline_flush_barrier).**
L0.0=0 is followed two edges later by a flush.
Without the barrier the walk clears way 0 between the update's data read and its write, and the write lands in an invalid way.
Test: ``model_flush_pipeline``.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Result
   * - 1. A miss replaces a line whose first update is in flight, and the written bits read 0000.
     - Not reachable. The first update of a line is the miss that allocates it, and its tag write blocks the next lookup. The victim can be that line only after a hit to the other way, so the first write has landed. The invariant "first write never behind" holds. The wait is still needed, because later writes to the victim are ahead of the miss in reachable states (cover), and without the wait the line read meets a write.
   * - 2. Kept results are forwarded into another line at the same set and way.
     - Found without the eviction wait. With it, the check "forward from the right line" holds.
   * - 3. Updates behind a start-MBIST packet.
     - Found without the hold (refused start). Passes with it.
   * - 4. The vector behind a window-size write.
     - Found without the hold (old window, refused write). Passes with it.
   * - 5. Two credits fall due in one edge with one credit wire.
     - Found without the count owed (credit lost, then deadlock). Passes with it.

Decisions the specification should state
----------------------------------------

These points are settled in the models and are not stated in Maipure-VPK interface or architecture.

* A credit for an update that passes an empty queue falls due at the edge it enters the tag stage, like an issue.
* A repeat that arrives at the edge its entry issues becomes a new entry, and both updates pass the pipeline, where forwarding orders them.
* A configuration packet takes effect at the select stage once the dispatch slots and the transport register are empty, so the flush can take the update channel at that edge.
* The flushed state is cleared when an in-window lane passes the survive stage. This matches "cleared when accepted" only because no request is accepted behind a packet.
* The flush response waits for ``sts_flush_done`` of every slice and then for the merge stages and the L2 output register to be empty.
* The MBIST response waits until every slice has seen ``mbist_mode`` low.
* The spine returns the write-back credit at the edge the merge stage takes the line from the row input register.
* An update during MBIST, a write-back credit that is not owed and an update credit that is not owed are protocol errors (``sts_error`` at the slice, the errors register at the spine).
* A miss writes the tag word and the valid bits at the edge it leaves the hit stage. LRU is written at the hit stage for a hit and a miss. An invalid way is chosen before LRU, way 0 first.
* The missing update treats its own word as unwritten, because its data read and the clearing of the written bits fall on the same edge.
* An evicting miss waits for every write ahead of it (read and update stages empty), not only for writes to its victim. It reads the written bits and the line at the edge it leaves the hit stage.
* The kept results shift at every edge, a bubble included.
* The flush barrier includes the tag and hit stages as well as the read and update stages.

Cuts
----

Both models leave out what the sizes above exclude: more than one slice (the merge arbitration between slices, flush responses from several slices), more than one set or line in the message model, the spine's lane combining and its dispatch slots, register reads, resets in mid-traffic and the MBIST March sequence itself.
The pipeline model has one set, so a lookup to another set and the tag bypass across sets are not covered.
The message model has no pipeline timing: its busy pipeline stands for the stalls that the pipeline model checks.
Longer queues, deeper write-back queues and larger values give the same orders at larger sizes, which the models do not check.
The deadlock check finds states from which no edge changes anything, and a livelock that cycles through several states is not checked.
A first message model with four updates to four words explored 34.6 million states without an error in 24 minutes, but its liveness check (a drained block reachable from every state) did not finish, so the model was cut to the sizes above and checks deadlock with the stuttering check.
