Collar-select clock mutant at the top
=====================================

Sign-off's mutation check of the top draws mutant 13, which inverts the clock at pin CLK of ``gen_slice[5].u_slice.u_collar_select.u_flop`` (``vpk_mode_register.sv:10``).
That flop then takes the slice's registered ``mbist_mode`` at the falling edge, so slice 5's collars change select half a cycle early, and the macros, which sample at the rising edge, see the new select one edge early.
Every bench run passes on it, and it stays a survivor because the proof that would set it aside cuts the flop out and then sees its changed clock pin as a difference.

Cause
-----

At the top the memory test has no pins of its own.
The interface (Configuration packets, Start MBIST) only orders the collar select's return.
A start-MBIST packet takes effect once the test has finished and the macros are back in functional mode, and no request is accepted until then and until its response has been transferred.
It states no edge for the select in either direction.

The edges below were taken in the simulator with a probe outside the repository, on the RTL and on a copy of it with only that flop's clock inverted, in ``test=mbist``.
They count from the edge at which the MBIST controller takes the start, as the macro test-order list does.

=========================================================  ============  ======================
Event at slice 5                                           RTL           mutant
=========================================================  ============  ======================
collar select rises                                        edge 3        edge 2.5 (falling)
first test operation at the macros                         edge 8        edge 8
last test operation at the macros                          edge 1,927    edge 1,927
collar select falls                                        edge 1,943    edge 1,942.5 (falling)
response transferred                                       edge 1,946    edge 1,946
next request accepted, earliest of the run's six tests     edge 1,948    edge 1,948
first functional access to the macros, earliest            edge 1,963    edge 1,963
=========================================================  ============  ======================

No functional access and no test operation reaches a macro before edge 8 or between edges 1,928 and 1,962, because the controller holds its mode for a settling time before the first operation and a draining time after the last, and the accept stage holds every request until the response.
The select's edge inside those windows therefore changes nothing at any port, and both edges of the mutant lie inside the order that the interface requires.
The output ports of the two designs were compared at every rising edge of ``test=mbist``, which runs six memory tests, the last four after idle gaps of 0 to 3 cycles (14,826 cycles in Poppy and 14,781 in Verilator, whose random streams differ):

=====================================  ===========================================================
Simulator                              Output ports, RTL against mutant
=====================================  ===========================================================
Poppy                                  identical at every edge (4,475 changes)
Verilator, registers starting at 0     identical at every edge (4,435 changes)
Verilator, random start                every transfer identical, with differences only in
                                       ``l2_data`` words outside ``l2_mask``
=====================================  ===========================================================

The random start gives the two builds different values in words that are not written, and the interface leaves those free.

The slice's ports
-----------------

At the slice ``mbist_mode`` is a port, so the mutant was also tried there, on a copy of ``tb_slice`` outside the repository.
After the usual memory test it reads ones from the zeroed data words in the last cycle that ``mbist_mode`` is high.
The RTL sets the four data fail bits in both simulators.
The mutant drops the read when the inputs change before the falling edge and performs it when they change after it:

=================================================  ==========  ================  ===================
Inputs change after the rising edge                RTL         mutant, Poppy     mutant, Verilator
=================================================  ==========  ================  ===================
100 ps                                             ``01111``   ``00000``         ``00000``
400 ps                                             ``01111``   ``00000``         ``00000``
600 ps                                             ``01111``   ``01111``         ``01111``
476 ps, at the falling edge as ``tb_slice`` does   ``01111``   ``01111``         ``00000``
=================================================  ==========  ================  ===================

At the falling edge itself the two simulators order the bench's assignment and the flop's sampling differently.
The slice's input budget allows 640 ps after the rising edge, later than the falling edge, so the cycle in which the mutant shows depends on where the input changes within the cycle, and no port-level rule fixes that.
The interface also does not state whether an operation given in the last cycle that ``mbist_mode`` is high is performed.
The mutant is therefore a timing fault.
A falling-edge flop behind a 640 ps input budget cannot meet setup, and sign-off's timing check would report it on a netlist built from that RTL.

No test was added, because any test that catches the mutant would rest on behaviour that the interface leaves free.

Sign-off lines
--------------

``signoff run signoff/vpk_top.toml --only bench,mutants -j 4`` ran twice on commit 635ecef, with RTL and bench unchanged between the runs.
Both end SIGNOFF PARTIAL with bench and mutants passing and the same draw, and every mutant has the same verdict but mutant 96, which the first run caught by a failing run and the second by a hang.
The second run printed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 762 s
           note: survivor 13 (all): rtl/vpk_mode_register.sv:10: gen_slice[0].u_slice.u_queue.g_entry[0].u_gate.clk inverted at pin CLK of gen_slice[5].u_slice.u_collar_select.u_flop

and its report gives the scores:

.. code-block:: text

   all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The clock net's name in the note is one of the names that the flattened netlist gives the block clock.
The other survivors, 6 and 20 on the valid bits of slice 6 and 100 on ``read_valid`` of its lookup, are unchanged.

Not run
-------

The probe and the mutated copies stay outside the repository and were not committed.
The slice's sign-off and its mutation check were not run, nor gatesim, coverage or a whole sign-off at either level.
The timing of a netlist with the falling-edge flop was reasoned from the slice's input budget, not run.
