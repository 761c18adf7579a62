Maipure-VPK releases
====================

After release 1.1
-----------------

The commits after release 1.1 change function in one place and constraints in one mode, so the block is laid out and signed off again (run signoff-clean-1, runs/signoff-clean-1.rst), but no release is cut.

- The dispatch stage holds one slot for each lane position and slice, in place of one dispatch and one staging register for each lane position (plan, Spine pipeline).
  A vector then waits only while a slot that one of its own lanes needs is full or a vector ahead of it waits, whatever the lanes' positions; the release 1.1 dispatch took about 70% of the required rate at 8 slices when the lanes of each vector stood in fresh positions (runs/tb-dispatch-1.rst).
  The spine has about 8,000 registers more (24 spine scan chains, 88 in all), and the top's layout has a slew stage after its ECO stage (runs/top-dispatch-1.rst).
- The ``func`` constraints of both levels time ``scan_en`` over ten cycles, and the scan shift bench asserts the clock spacing around each change of ``scan_en`` that the exception needs.
- The SLVT share is measured on each level's final layout, and the slice's own testbench runs in CI.
- The interface and the integration notes state the reset's first edge, the register reset values and fields, the MBIST response time and the flush refusal as the design has them.

Release 1.1
-----------

Release 1.1 is the hardened Maipure-VPK block as built by ``make signoff`` from a clean checkout of commit 8aeb598, whose run is recorded in runs/release-1.1.rst.
It changes no function and no target of release 1.0, and commit 0e39433 stays the buildable 1.0.
The commits after 8aeb598 change documents, run records and the sign-off figures that the run wrote (runs/signoff.csv), and nothing that ``make signoff`` reads.

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

- The slice's abstract states its supply pins as the pieces of its M6 straps where the top's M7 straps land, cut halfway between two crossings of the same rail, in place of the whole straps (runs/top-ir-3.rst).
  Sign-off's ir check entered each slice's whole current at the middle of each whole strap and read about 4% there; it now enters it over all 121 pieces of each rail.
  The metal and the grids of both levels are unchanged, and the pending row for the top's ir is gone.
- The timing models of both levels take each input pin's wire as a lumped load on the early side, and the top's models are written from constraints of their own (runs/views-model-1.rst).
  The writer drives a pin with an ideal edge, which made the slice's clock arrive 2.1 ps late in its model and the early arcs optimistic.
  ``make views_model_compare`` now compares both models with flat timing in every mode and corner, and fails where a port group is optimistic by more than 1 ps.
  Only the early arcs of the slice's views change, so the top's layout gained hold buffers on the slice-to-top paths.
- The collar-select clock mutant is recorded as one that no port can show, since the interface leaves the edge of the collars' select free (runs/mutant-collar-select-1.rst); no test was added.
- CI runs its steps in five lanes side by side (checks/ci.sh), with race-safe checksum stamps.

Contents
~~~~~~~~

=========================  ===================================================================================
Item                       Where
=========================  ===================================================================================
RTL                        ``rtl/``, with the package parameters in ``rtl/vpk_pkg.sv`` (8 slices)
specification              Maipure-VPK plan, interface and integration notes, and the review table (``doc/``)
testbenches and models     ``tb/``, ``model/``
constraints                ``constraints/``, one file for each level and mode
flow and checks            ``flow/``, ``checks/``, the tool-specific parts in ``tools/``
sign-off configuration     ``signoff/``, with the open items in ``signoff/pending``
hand-off views             built by ``make views`` into ``build/views`` (listed in Maipure-VPK integration)
=========================  ===================================================================================

No view, netlist, GDS or SPEF is committed; every one is rebuilt from the checkout, and ``make views`` writes a manifest with each file's checksum and the commit that made it.

Status
~~~~~~

Both levels are signed off: the whole runs of ``vpk_slice`` and ``vpk_top`` end SIGNOFF PASS with nothing pending, and so does the slice's run with the release bars (runs/release-1.1.rst); the top's run with the release bars had not ended when this was written (22 checks passed, none failed).
The figures of both levels and the four exit criteria are given there.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical-only timing views. Every figure that rests on them (the macros' paths, both levels' Liberty models) is an estimate, and the macros carry twice the derate of the logic.
- The kit's extraction rules hold one process corner, so one SPEF of each level serves SS, TT and FF.
- The slice's supply pins assume a parent grid with M7 straps of each rail no more than 10.8 um apart; a sparser grid would leave pieces without a via (Maipure-VPK integration, Hand-off views).
- The top's worst setup slack is +5.8 ps at SS, on a request input into the accept stage's port registers (+12.1 ps at 1.0); its mean clock arrival is about 93 ps later than at 1.0, a change whose cause was not analyzed.
- Four mutants survive at the top: two keep one slice's valid bits across the start of a memory test, which the slice's own testbench catches; one leaves ``read_valid`` of the lookup out of reset, which the project's four-state reset check catches; and one moves a collar-select register's clock edge by half a cycle, which no port can show because the interface leaves that edge free (runs/mutant-collar-select-1.rst).
- The block's power at the workload is about 417 mW against a plan of about 160 mW. Most of it is in the SRAM macros as sign-off's power check models them (39.2 mW of each slice's 46.1 mW, against 13 mW planned). The IR analysis and the feed assumption use the measured figure.
- CI takes longer than its aim of 30 minutes (README, Building and testing).

Release 1.0
-----------

Release 1.0 is the block as built by ``make signoff`` from a clean checkout of commit 0e39433 (runs/release-1.0.rst).
Its slice was signed off, and its top was not, for one cause: sign-off's ir check entered each slice's whole current at one node on each of its supply straps, at the slice's middle, and read about 4% there, so the top's whole run ended SIGNOFF OPEN and its run with the release bars SIGNOFF FAIL.
Its other limits, beside those above, were a top timing model given as optimistic on the scan and reset ports (up to 12.5 ps of setup and 22.5 ps of hold, most of it an artefact of the comparison, runs/views-model-1.rst).
