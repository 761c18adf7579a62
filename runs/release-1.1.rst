Release 1.1 run
===============

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 8aeb598 with an empty build folder, on this machine, started at 13:05 and ended at 15:01 (6,949 s, exit 0).
It synthesized and laid out both levels, ran each level's whole sign-off and then the project's checks.
From 14:25 a CI run in another clone shared the machine, and from 14:45 the top's run with the release bars, so the run's time is longer than it would be alone; its results do not depend on it.
A first start with ``SIGNOFF_ARGS="--record --release"`` stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so the release bars were applied afterwards in runs of their own in the same clone, as for 1.0.
The slice's layout is the one of release 1.0 (its DEF and netlist are unchanged), and the top's layout is new, built with the slice's new abstract and timing views.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS vpk_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpk_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone because no locked limits lie beside it.
Both levels are signed off, and nothing is pending.

=============================  ====================================================  =============================================
Figure                         vpk_slice                                             vpk_top
=============================  ====================================================  =============================================
setup, every mode, SS          +52.2 ps                                              +5.8 ps (``req_lane_index[88]`` into ``u_accept``)
hold, every mode, FF           +11.5 ps                                              +7.1 ps
port registers' window         6.1 ps at FF (47.6 allowed)                           12.6 ps at SS, 13.6 ps at FF (47.6 allowed)
mean clock arrival             272.7 ps SS, 185.2 ps TT, 137.1 ps FF                 567.1 ps SS, 405.5 ps TT, 313.1 ps FF
clock slew, TT                 36.3 ps                                               40.8 ps
power at the workload, TT      46.1 mW                                               416.5 mW
static IR drop                 0.666% VDD, 0.472% VSS                                0.898% VDD, 0.700% VSS
mutants                        29 of 30, control 18 of 20                            27 of 30, control 19 of 20
coverage, lines and branches   98.8%, 98.4%                                          99.25%, 98.47%
DRC                            0 violations of the judged rules                      0 violations of the judged rules (258 rules)
die                            132.192 x 56.43 um (7,460 um2, goal 7,600)            278.748 x 362.34 um (101,002 um2, goal 102,000)
cells                          18,130 synthesized                                    71,076 synthesized, 215,312 over both levels
=============================  ====================================================  =============================================

Against release 1.0 the top's worst setup slack fell from +12.1 to +5.8 ps and its mean clock arrival rose by about 93 ps at SS, while the port registers' window narrowed from 22.2 to 13.6 ps; the cause of the later arrival was not analyzed in this run.
Its ir check reads 6.29 mV on VDD at ``load_slew49085`` and 4.90 mV on VSS at ``load_slew49826``, cells of the spine column, with each slice's current entered over all 121 pieces of its supply pins (runs/top-ir-3.rst).

The three surviving mutants that 1.0 listed beside the collar-select one survive again, with the same catches: ``vpk_slice.sv:184`` and ``vpk_slice_lookup.sv:291`` by the slice's own testbench, and ``vpk_slice_lookup.sv:207`` (control) by the four-state reset check.
The collar-select clock mutant (``vpk_mode_register.sv:10``) survives, and no port can show it (runs/mutant-collar-select-1.rst).

Project checks
--------------

=========================  ===========================================================================================
Check                      Result
=========================  ===========================================================================================
reset check                RESET CHECK PASS: no control output unknown after reset
floorplan check            21 checks, 0 failed: slice utilization 62.1%, data macros in two facing pairs with 11.03 um
                           channels; top 1.300 tall, widest channel 11.99 um, SLVT 6.0% of 101,331 cells, longest
                           chain 985 flops
scan shift                 SCAN SHIFT PASS: 80 chains, 54,962 flops, 1,113 cycles, 34,158 bits checked, 0 wrong
scan chain list            80 chains traced in the netlists, lengths 612 to 985, 4 slices FN and 4 N in the layout
scan ports                 SCAN PORTS PASS: 80 top scan inputs reach 80 SI pins and nothing else
flat timing                FLAT TIMING PASS: setup +11.9 ps (SS), hold +10.7 ps (FF) in func, mbist and shift;
                           across the slice boundary +125.0 ps and +28.1 ps
slice budgets              SLICE BUDGETS PASS in all eight contexts, three modes, two corners; worst margin +15.4 ps
                           (``scan_out[2]`` of slice 6), write-back outputs +17.5 ps
SRAM path slack            SRAM SLACK PASS: worst +69.6 ps into a data macro (func), read data +195.2 ps (tag);
                           its bad-input twin failed, as it must
IR of the top              IR TOP PASS: 1.001% VDD, 0.775% VSS (limit 2.2%); its bad-input twin failed
IR sum                     IR SUM PASS: 1.667% VDD, 1.247% VSS (limit 3%); its bad-input twin failed
MBIST test order           MACRO TEST ORDER CHECK PASS: 40 macros, 5 fault-free tests, each macro's bit in its own run
hand-off views             VIEWS CHECK PASS (every read-back); VIEWS MODEL COMPARE PASS, no model optimistic by
                           more than 1 ps at any port (the top's groups 0.2 to 8.2 ps pessimistic, the slice's 1.4 to
                           5.5 ps); its bad-input twin failed on the planted arc (+15.04 ps), as it must
=========================  ===========================================================================================

Exit criteria
-------------

=================================  ===========================================================================================
Criterion                          Figure in this run
=================================  ===========================================================================================
sign-off at both levels            slice SIGNOFF PASS; top SIGNOFF PASS
flat timing, func, mbist, shift    both levels +11.9 ps setup at SS and +10.7 ps hold at FF in every mode
workload, one atomic a slice       1,000 atomics per slice per kcycle (``test=workload``, goal at least 1,000)
MBIST on the netlist               1,949 cycles from acceptance to response on the final netlist (limit 4,000)
scan shift, every chain            all 80 chains on the final netlists, the slices in both orientations (4 FN, 4 N), 0 wrong
=================================  ===========================================================================================

Release bars
------------

``signoff run signoff/vpk_slice.toml --release -j 6`` in the same clone, after the slice's run (877 s):

.. code-block:: text

   SIGNOFF PASS vpk_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vpk_top.toml --release -j 6`` in the same clone, started at 14:45 while the project's checks of the release run still ran, had not ended when this record was committed at 16:25.
By then 22 checks had ended, every one of them passed, and the rest (``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals`` and ``record``) waited on the last of its three single-threaded clock audits (the shift mode's):

.. code-block:: text

   N/A   lock, rebuilt, frozen, antenna
   PASS  size, placement, design, structure, grid, crossings, macros, coverage, equiv, lvs, bench, parasitics,
         electrical, slack, corners, rtl, gatesim, power, routing, ir, drc, mutants
   PASS  slack        54 of 54 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 2926 s
   PASS  drc          3 of 3 items passed, 5320 s
   PASS  mutants      2 of 2 items passed, 5427 s

The top's verdict with the release bars is therefore not recorded here.
The same checks all passed in the release run itself, where ``clocks`` took about an hour for the same audits at 15 cores, and the release bars add the ``record`` comparison with the figures that run wrote.
