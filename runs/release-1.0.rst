Release 1.0 run
===============

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0e39433 with an empty build folder, on this machine, started at 05:01 and ended at 07:12 (7,832 s, exit 0).
It synthesized and laid out both levels, ran each level's whole sign-off and then the project's checks.
The layout is the one of run top-crossings-1: the top's DEF and final netlist are byte for byte those of the build of commit ec9a926 (SHA-256 cd6f68aa... and 5f06f582...), and so are the slice's DEF and netlist, so the class records and the figures of runs/top-crossings-1.rst hold for it.
After it, ``signoff run --release`` was run at each level in the same clone.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS vpk_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpk_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone because no locked limits lie beside it; ``signoff lock`` in the working checkout reads LOCK PASS (0 of 2 locked files missing or changed).
The top's only open check is ``ir``, under its pending row whose reason starts with 'tool:':

.. code-block:: text

   OPEN  ir   fail drop/VDD: 4.1869 % (at most 2.2), 29.3 mV at gen_slice[7].u_slice (211.464, 40.869)
              fail drop/VSS: 3.9333 % (at most 2.2), 27.5 mV at gen_slice[2].u_slice (67.284, 177.093)

In the solver's voltage files of this run the eight slices' nodes are the worst points, each at the slice's middle x on M1, and the worst instance of the top's own is 4.72 mV on VDD (``load_slew48256``, 0.68%) and 5.40 mV on VSS (a filler, 0.77%).
The project's own check and the sum pass (below).

=============================  ====================================================  =============================================
Figure                         vpk_slice                                             vpk_top
=============================  ====================================================  =============================================
setup, every mode, SS          +52.2 ps                                              +12.1 ps (``rst_n`` into ``u_accept.req_ready``)
hold, every mode, FF           +11.5 ps                                              +6.1 ps
port registers' window         5.3 ps at SS, 6.1 ps at FF (47.6 allowed)             21.4 ps at SS, 22.2 ps at FF (47.6 allowed)
mean clock arrival             272.7 ps SS, 185.2 ps TT, 137.1 ps FF                 473.8 ps SS, 351.0 ps TT, 279.2 ps FF
clock slew, TT                 36.3 ps                                               44.8 ps
power at the workload, TT      46.1 mW                                               415.9 mW (368.8 mW of it in the slices)
static IR drop                 0.666% VDD, 0.472% VSS                                open, see above
mutants                        29 of 30, control 18 of 20                            27 of 30, control 19 of 20
coverage, lines and branches   98.8%, 98.4%                                          99.25%, 98.47%
DRC                            0 violations of the judged rules                      0 violations of the judged rules (258 rules)
die                            132.192 x 56.43 um (7,460 um2, goal 7,600)            278.748 x 362.34 um (101,002 um2, goal 102,000)
cells                          18,130 synthesized                                    71,076 synthesized, 215,312 over both levels
=============================  ====================================================  =============================================

The four surviving mutants of the top's run are two on the slices' valid bits (``vpk_slice.sv:184``, ``vpk_slice_lookup.sv:291``), which no top-level port shows and the slice's own testbench catches (runs/mbist-faults-1.rst); the collar-select register's clock inverted (``vpk_mode_register.sv:10``), which no testbench run shows; and ``read_valid`` left out of reset (``vpk_slice_lookup.sv:207``, a control mutant), which the project's four-state reset check catches: with that line changed in a copy of the RTL, ``reset_check_tb`` ends ``RESET CHECK FAIL: 24481 unknown control outputs``.

Project checks
--------------

=========================  ===========================================================================================
Check                      Result
=========================  ===========================================================================================
reset check                RESET CHECK PASS: no control output unknown after reset
floorplan check            every item passes at both levels: slice utilization 62.1%, data macros in one row of two
                           facing pairs with 11.03 um channels; top 1.300 tall, widest channel 11.99 um, SLVT 6.7% of
                           101,204 cells, longest chain 985 flops
scan shift                 SCAN SHIFT PASS: 80 chains, 54,962 flops, 1,113 cycles, 34,158 bits checked, 0 wrong
scan chain list            80 chains traced in the netlists, lengths 612 to 985, 4 slices FN and 4 N in the layout
scan ports                 SCAN PORTS PASS: 80 top scan inputs reach 80 SI pins and nothing else
flat timing                FLAT TIMING PASS: setup +13.3 ps (SS), hold +6.4 ps (FF) in func, mbist and shift;
                           across the slice boundary +104.7 ps and +25.1 ps
slice budgets              SLICE BUDGETS PASS in all eight contexts, three modes, two corners; worst margin +7.6 ps
                           (scan_out[2] of slice 6), write-back outputs +14.1 ps
SRAM path slack            SRAM SLACK PASS: worst +69.6 ps into a data macro (func), read data +195.2 ps (tag);
                           its bad-input twin failed on the 852 ps clock and on a missing SPEF, as it must
IR of the top              IR TOP PASS: 0.989% VDD, 0.711% VSS (limit 2.2%); its bad-input twin (one feed site) failed
IR sum                     IR SUM PASS: 1.655% VDD, 1.184% VSS (limit 3%); its bad-input twin failed
MBIST test order           MACRO TEST ORDER CHECK PASS: 40 macros, 5 fault-free tests, each macro's bit in its own run
hand-off views             built with a manifest, VIEWS CHECK PASS (every read-back); the top's model against flat
                           timing within 1.1 ps on request, response and L2 ports, up to 22.5 ps optimistic on scan
=========================  ===========================================================================================

The bad-input twins of the views read-back, the test-order check and the scan chain list are not part of ``make signoff``; CI runs them, and the test-order twin was seen to fail on this layout's build (two bits swapped, a first cycle a cycle late).

Exit criteria
-------------

=================================  ===========================================================================================
Criterion                          Figure in this run
=================================  ===========================================================================================
sign-off at both levels            slice SIGNOFF PASS; top SIGNOFF OPEN, every check passed but ``ir`` (its 'tool:' row)
flat timing, func, mbist, shift    both levels +13.3 ps setup at SS and +6.4 ps hold at FF in every mode
workload, one atomic a slice       1,000 atomics per slice per kcycle (``test=workload``, goal at least 1,000)
MBIST on the netlist               on the final netlist (sign-off's gate-level runs, four start states): 1,949 cycles from
                                   acceptance to response (limit 4,000), 1,945 reported; a fault in every macro reports
                                   0xffffffffff, a fault in slice 6's tag macro alone 0x0400000000
scan shift, every chain            all 80 chains on the final netlists, the slices in both orientations (4 FN, 4 N), 0 wrong
=================================  ===========================================================================================

Release bars
------------

``signoff run signoff/vpk_slice.toml --release`` in the same clone:

.. code-block:: text

   SIGNOFF PASS vpk_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vpk_top.toml --release`` in the same clone, after the release run (4,300 s or so):

.. code-block:: text

   FAIL  ir     0 of 2 items passed, 1478 s
                fail drop/VDD: 4.1869 % (at most 2.2), 29.3 mV at gen_slice[7].u_slice (211.464, 40.869) [open: tool: ...]
                fail drop/VSS: 3.9333 % (at most 2.2), 27.5 mV at gen_slice[2].u_slice (67.284, 177.093) [open: tool: ...]
   PASS  record 18 of 18 items passed
   SIGNOFF FAIL vpk_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

At a release nothing may be open, so the ``ir`` row that leaves the whole run OPEN fails the release bars; every other check passes with them, and the run's figures match the recorded ones (``record``).
The top is therefore not signed off at release 1.0, and its only cause is the ir row above.
(The pending row's text that this run printed is the one of the clone's checkout; the row in signoff/pending now gives this layout's figures, with the same key.)
