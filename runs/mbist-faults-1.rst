Memory-test fault runs and the slice's memory-test bench
========================================================

Before this change only two of the 40 fail bits were ever seen set.
The two fault runs held a stuck bit in slice 3's data macro 2 (bit 17) and in slice 6's tag macro (bit 34), so a collar whose fail bit could never rise in any other macro went unseen.
Three of the top's mutation survivors lay here (runs/top-mutants-1.rst).
One keeps the fail bit of slice 0's data macro 3 from being set.
The other two keep valid bits across the start of a memory test, which no sequence at the top's ports can show, because a test starts only on a flushed block.

Changes
-------

The run on slice 3's data macro 2 is replaced by one with ``+macro_fault=u_macro +fault_bit=all``.
The macro models match ``u_macro`` in every one of the 40 instance paths, so each macro holds its stuck bit (bit 16 of a data word, bit 8 of a tag word) and the reference model expects all 40 fail bits in the test's response, in the results register and in the status register's fault bit.
The run also fails if the test takes more than the 4,000 cycles allowed.
It takes 1,949 cycles, the figure that ``test=mbist`` prints, so the fault-free run stays the one that checks every fail bit clear.
The run on slice 6's tag macro stays, so one run still shows a single fault setting exactly its own bit.
The bench keeps its twelve runs, the most that sign-off allows.

The slice has a bench of its own, ``tb_slice``, with the slice as its design.
It drives the slice's ports directly, including ``mbist_mode`` and the other memory-test inputs.
Each run fills both ways of all 64 sets with updates to words 1 to 3, which leaves every line valid and dirty, and then runs a memory test through the ports (ones then zeros through every data and tag address) that must leave all five fail bits clear.

================  ============================================================================================
Run               Check after the memory test
================  ============================================================================================
mbist_flush       a flush writes nothing back
mbist_lookup      updates with tag 0 (which matches the zeroed tag words) and tag 5 to every set take free
                  ways with nothing evicted, and the flush then writes back exactly those 128 lines, each with
                  only word 0 in its mask and the value sent
================  ============================================================================================

``make tb-slice`` runs it in the simulator, and ``make tb-slice-two-state`` in the two-state build that sign-off uses.
Sign-off runs it at the slice level as an extra bench (signoff/vpk_slice.toml), which counts for mutants and coverage but not at a release.

Each new check seen failing
---------------------------

The new fault run was run on a copy of the RTL in which the fail bit of slice 0's data macro 3 is never set:

.. code-block:: text

   ERROR at 1878000: response to operation 3 register 0x0: fail bits 0xfffffffff7, expected 0xffffffffff
   ERROR at 1884000: response to operation 4 register 0x3: data 0xfffffffff7, expected 0xffffffffff
   BENCH FAIL

Both old fault runs pass on that copy.
``+fault_bit=40`` and ``+fault_bit=x3`` each fail the run at once ("is neither a fail bit nor all").
In sign-off's mutation check of the top, this run caught mutant 11 (``vpk_mbist_collar.sv``, ``fail <= 1'b0``, reset stuck on in slice 0's data macro 3, the survivor named above) with the same messages, and mutant 95 (the tag collar's read enable in slice 5, in ``test_valid & test_select``) with bit 29 missing (0xffdfffffff).
It also caught mutant 93, which the removed run used to catch.

The slice bench was run on two copies of the slice made to match the top's survivors, as read from the mutated netlist.
In the first, ``invalidate_all`` of the lookup is tied low (mutant 6, ``~mbist_mode_before`` stuck at 0 in ``port_mbist_mode & ~mbist_mode_before``).
In the second, set 13 is not cleared when ``invalidate_all`` is high, though reset still clears it (mutant 19, on the enable of ``line_valid`` in the clause that starts ``if (!reset_n) begin``).
Both runs fail on both copies:

.. code-block:: text

   set 13 kept, mbist_flush
   ERROR at 1356000: write-back of line 0x0000d, which holds no update since the memory test
   set 13 kept, mbist_lookup
   ERROR at 1359000: write-back of line 0x0000d: mask 1110, expected 0001
   ERROR at 1575000: 1 write-backs before the flush, where every update took a free way
   no invalidation, mbist_flush: 128 errors, the first
   ERROR at 1307000: write-back of line 0x00000, which holds no update since the memory test

In ``mbist_lookup`` the lookup's assertion ``one_way_per_tag`` fails as well, since tag 0 matches both ways of the kept set.
Sign-off's mutants run without assertions, and the port checks fail the run without it.

Mutation scores
---------------

``signoff run signoff/vpk_top.toml --only bench,mutants,coverage -j 4`` on commit 6c2fd74, then ``signoff run signoff/vpk_slice.toml --only bench,mutants,coverage -j 4`` on commit 1588667, one after the other.
Both end SIGNOFF PARTIAL with bench, coverage and mutants passing.
The figures before are those of the whole runs of runs/top-signoff-4.rst and of the slice's whole run on the same build, which that record cites.

=====  ====================  ================  ================
Level  Draw                  Before            After
=====  ====================  ================  ================
top    all (85% needed)      27 of 30, 90%     28 of 30, 93.3%
top    control (70% needed)  18 of 20, 90%     19 of 20, 95%
slice  all (85% needed)      28 of 30, 93.3%   29 of 30, 96.7%
slice  control (70% needed)  19 of 20, 95%     19 of 20, 95%
=====  ====================  ================  ================

At the slice level the new fault run caught mutant 5 (``g_data[3].u_collar.mismatch`` stuck at 0), which had survived.
The slice's draw holds neither valid-bit mutant, so ``tb_slice`` added no catch there, and sign-off notes 96.7% and 95.0% by the design's own bench alone.
Coverage is unchanged: 99.253% of lines and 98.466% of branches at the top, 98.799% and 98.374% at the slice.

Survivors
---------

Top, mutants 6 and 19: each keeps valid bits of slice 6 across the start of a memory test.
They can't be seen at the top's ports, and they are not equivalent, because the slice bench shows them at the slice's ports.
The start-MBIST packet is refused unless the flushed flag is set, any vector in the window clears that flag, and a flush or a reset leaves every line invalid, as does a finished test.
At the top a test therefore only ever starts with every line invalid.

Top, mutant 100: the reset of ``read_valid`` in slice 6's lookup has no effect, as runs/top-mutants-1.rst explains.

Slice, mutants 22 (bit 56 of the arriving value stuck at 0 in the queue's compare ``arrive_value < entry_value[i]``) and 91 (``~full`` stuck at 1 in ``entry_load``): survivors before this change as well, and untouched by it.

Not run
-------

Gatesim of the new runs was not run: the fault run on the synthesized and final netlists, and ``tb_slice`` on any netlist.
Sign-off's design check passes at both levels on commit 8fac26e (``--only design``, 14 of 14 items each).
The lock check was not run at either level, nor a whole sign-off, nor CI.
At a release the slice's extra bench does not count, and mutants 6 and 19 stay uncaught at the top.
