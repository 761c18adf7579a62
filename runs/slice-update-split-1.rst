Slice update split by macro pair
================================

In the row floorplan planned for the reshaped slice (about 128.7 x 56.2 um), the four data macros stand in one row at the far edge as two facing pairs, words 0 and 1 and words 2 and 3, each pair across its own datapath channel of about 11 um.
The update stage was one datapath for all four words, with one compare and select, one set of kept results and one write-data bus.
Its one-cycle loop (read data register, 64-bit compare, select, collar multiplexer, macro write data, and the result back through the kept results into the compare) would then have crossed about 28 um between the two channels, over two macros.

The update stage is now built once for each pair (``u_update.g_pair[0]`` and ``g_pair[1]``).
Each pair registers its own copy of the update's value, address and word enables, and has its own compares, select, forwarding multiplexer, two kept results and write data and address, which go only to the collars of its two macros.
A slice-wide copy of the valid bit and address still sets the written bits and drives ``sts_retire``.
Forwarding matches on ``{set, way, word}``, so a kept result only serves its own word and therefore its own pair, and the slice's ports see no change.
The port list, the macro instances (``g_data[w].u_ram.u_macro``) and every name that the layout scripts and constraints read are unchanged, and none of them names an update register.
The assertions ``collision_forwarded`` and ``one_source`` now stand in each pair.

The bench's DR-2 patterns (``test=hazards``) repeated only word 1, so they never reached the second pair's forwarding.
Their second round now repeats word 2.
With the second pair's older-result match removed, ``test=hazards`` passes on the old patterns and fails on the new ones, on ``collision_forwarded`` and on unknown data written to L2.
With the second pair's preset select forced on, it fails on ``one_source``.

Results
-------

The RTL is that of commit 7e22e02 and the bench that of commit 82c2bca.
Synthesis ran with ``make synth_slice THREADS=4`` and equivalence with ``make equiv_slice``, on the synthesized netlist.
The scores come from sign-off's function checks alone (``--only bench,mutants,coverage``), run on the slice and then on the top.

=================================  ==================  ==================
Figure                             before (d2db2a7)    after (82c2bca)
=================================  ==================  ==================
slice cells after synthesis        17,288              18,204
slice registers                    4,610               4,901
cell area (um2)                    3,837.3             3,970.2
synthesis's own slack estimate     +15.9 ps            +4.9 ps
slice mutants, all                 not recorded        28 of 30 (93.3%)
slice mutants, control             not recorded        18 of 20 (90%)
slice coverage, lines/branches     not recorded        98.8% / 98.4%
=================================  ==================  ==================

Both slack estimates end on the combining queue's tail pointer, outside the update stage.
The earlier slice sign-off records give the mutants and coverage checks as passed without their scores, so no slice score stands before this change.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 182 s
         all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   vpk_slice from build/synth_vpk_slice/vpk_slice.v: exit 0 after 6 s
   Verdict: EQUIVALENT (exit 0)
   vpk_slice from build/equiv/vpk_slice_fault.v: exit 1 after 23 s
   Verdict: NOT-EQUIVALENT (exit 1)

The slice's two survivors lie outside the update stage (a collar's ``mismatch`` and a bit of a queue compare), and so do the two in control logic (a queue load enable and ``mbist_mode_before``).
Lint (``make rtl``) is clean, all 12 bench runs print BENCH PASS in the simulator (``make tb``), and ``make tb-model`` passes.

The old and new update stages were also compared at their ports by a formal miter with the open formal tools, because the equivalence checker accepts a netlist, not a second RTL, as the design to check.
It compared the read data, write enables, written-bit outputs, ``busy`` and ``retire`` in every cycle, and each word's write address and data while its write enable is high, from any macro read data.
It held for 20 cycles after reset and was proved by k-induction at depth 12, and it failed within a few cycles with the second pair's older-result match removed.
Its script was not committed.

At the top
----------

The top's function checks ran on the same checkout once the slice's had ended.
The figures before are those of runs/top-signoff-2.rst.

=================================  ==================  ==================
Figure                             before              after (82c2bca)
=================================  ==================  ==================
mutants, all                       27 of 30 (90%)      27 of 30 (90%)
mutants, control                   18 of 20 (90%)      18 of 20 (90%)
coverage, lines                    99.3%               99.26%
coverage, branches                 98.5%               98.47%
=================================  ==================  ==================

.. code-block:: text

   PASS  bench        15 of 15 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 474 s
         all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The three survivors of the first draw are those of runs/top-mutants-1.rst, none in the update stage.
Both mutants drawn in the update stage outside its read registers (``g_pair[1].older_lower`` inverted, and ``fetch_valid`` held out of reset) were caught.

Not run
-------

Nothing was laid out, so the update loop's timing in either floorplan, the slice's whole sign-off and its gate-level runs were not run.
The 4-slice build and the top's synthesis were not redone.
