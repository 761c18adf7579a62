Workload in shuffled lane positions
===================================

The dispatch stage of 9a6dcc5 held one dispatch register and one staging register for each lane position.
A vector left the survive stage only when every surviving lane found its own position's staging register free, whichever slice held it.
A position held by an update that waited for a busy slice therefore stopped vectors for idle slices.
The workload run did not show this, because it sent only sweeps and pairs in which each lane position always went to the same slice.
It read 1,000 on that RTL.
At 4 slices the same run failed on the retire counts, because its pairs, written for 8 slices, put two lanes of one pixel in a vector.
The dispatch was mended in e999481 with one slot for each lane position and slice.

Changes
-------

The workload run now draws the lane positions of every vector afresh, on resident lines and with no pixel twice in a vector.
Each slice walks its 512 resident words in order, so no update merges in a combining queue and each slice must retire every lane it was given.
Each window spans 4,000 cycles at the required rate, after 64 vectors of warm-up.
Both ends of the window are averaged over 16 vectors, because the port takes vectors in gaps of 1 and 3 cycles around a mean of 2.
With single-vector ends, seeds 10 to 40 of the even and sweep cases at each slice count gave windows of 3,998 to 4,003 cycles, and seed 18 at 4 slices read 999.
With averaged ends the same seeds gave 3,999.4 to 4,000.5 cycles, and the final workload read 1,000 in every figure for seeds 10 to 50 at both slice counts.

The run holds four cases, because sign-off takes at most twelve bench runs and design.json already had twelve.
They were first written as runs of their own (``test=sweeps``, ``test=single_lanes`` and ``test=busy_slice``) and were then moved into the workload.

=======================  ==================================================================  ==================================
Case                     Traffic                                                             Figure or check
=======================  ==================================================================  ==================================
busy slice               16 lanes to slice 0 at edge 0, then lane 15 alone to slices         a vector at every edge from 1,
                         1 to 7 in turn (1 to 3 at 4 slices), 28 vectors                     else the first edge without one
spread evenly            two lanes to every slice (four at 4 slices)                         ``slice_atomics_per_kcycle``
consecutive sweeps       four lanes to each of slices 0 to 3, then to 4 to 7                 ``sweep_atomics_per_kcycle``
one lane to every slice  8 lanes a vector (4 at 4 slices), straight behind the sweeps        ``single_lane_vectors_per_kcycle``
=======================  ==================================================================  ==================================

Each figure fails below 1,000.
The retire counters and the L2 image are checked after the final flush, as before.
``make tb-4slice`` runs the workload on the package with ``NUM_SLICES`` = 4 (build/tb4), and ``make tb`` and ``make tb-two-state`` run it at 8 slices.

Before and after
----------------

The pre-mend runs used the rtl/ files of 9a6dcc5 (``git show``) in build/old_rtl, with the package's ``SPINE_CHAINS`` of 16 that the bench reads, and a copy with ``NUM_SLICES`` = 4 in build/old_rtl4.
Every run is ``+test=workload`` with seed 1 in the simulator.

==================================  ===============  ===========  ===============  ===========
Figure                              9a6dcc5, 8       e999481, 8   9a6dcc5, 4       e999481, 4
==================================  ===============  ===========  ===============  ===========
busy slice, edges with a vector     0-4, 19-42       0-28         0-4, 19-42       0-28
slice_atomics_per_kcycle            699              1,000        845              1,000
sweep_atomics_per_kcycle            934              1,000        839              1,000
single_lane_vectors_per_kcycle      700              1,000        838              1,000
verdict                             BENCH FAIL       BENCH PASS   BENCH FAIL       BENCH PASS
==================================  ===============  ===========  ===============  ===========

The pre-mend run at 8 slices:

.. code-block:: text

   busy slice: vectors accepted at edges 0-4 19-42
   ERROR at 788000: busy slice: no vector accepted at edge 5
   2 lanes to each slice, per slice: 699 699 699 699 699 699 699 699 (2000 vectors over 5721.7 cycles)
   consecutive sweeps, per slice: 934 934 934 934 934 934 934 934 (2000 vectors over 4282.0 cycles)
   one lane to each slice, per slice: 700 700 700 700 700 700 700 700 (4000 vectors over 5714.2 cycles)
   BENCH FAIL

On the pre-mend RTL the one-lane case read 1,000 at both slice counts when it ran alone from an empty dispatch stage, since each slice then never holds more than one update.
Behind the sweeps' backlog it stays at 700 (838 at 4 slices), so the case follows the sweeps without a pause.
As a run of its own the sweep case read 927 at 8 slices.

The workload takes 1.8 s in the simulator at 8 slices and 1.1 s at 4 slices (14,558 and 14,393 cycles, against 5,174 before), and 0.6 s in the two-state build.
All twelve runs of the two-state build take 7.1 s together.
``make tb``, ``make tb-two-state`` and ``make tb-4slice`` pass on e999481.

Not run
-------

Sign-off was not run, so the workload's gate-level and mutant runs, at about three times the cycles, have not been timed.
Its power check takes its activity from the workload run, whose traffic changed, so the power figure can move at the next whole run.
The layout flow was not run, and no RTL changed.
