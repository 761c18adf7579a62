Sign-off from a clean checkout, commit 5bb0556
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 5bb0556 with an empty build folder, on this machine, from 07:47 to 10:27 (9,587 s, exit 0).
It rebuilt both levels to GDS, the ECO stages and the top's slew stage included, ran each level's whole sign-off and then every project check that ``make signoff`` names.
Other runs shared the machine for most of it: the CI run ci-clean-2 in another clone until 08:23, the CI run ci-clean-3 from 08:31 to 09:57, and three sign-off runs at SS (runs/ir-ss-1.rst) until 08:31.
The synthesis and layout tools keep their own results outside the checkout and answered the unchanged steps from them, so the time is not that of an empty machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vpk_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpk_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone, because no locked limits lie beside it.
``signoff lock`` in the working checkout at the same commit reads ``LOCK PASS`` (0 of 2 locked files missing or changed).
``--record`` wrote 18 figures a level to runs/signoff.csv, and the file came out unchanged.

Every project check passed:

.. code-block:: text

   RESET CHECK PASS: no control output unknown after reset
   floorplan check: slice 20 checks, 0 failed; top 21 checks, 0 failed
   slvt_share: vpk_slice, 0.0% of 22820 cells; vpk_top, 12.1% of 131241 cells
   SCAN SHIFT PASS: 88 chains, 62954 flops, 2236 cycles of 10.000 ns and a capture, 71036 bits checked, 0 wrong
   SCAN PORTS PASS: 88 top scan inputs reach 88 SI pins and nothing else
   func  slow setup wns_ps 8.9  boundary_wns_ps 77.9 / fast hold wns_ps 3.2 boundary_wns_ps 40.0   FLAT TIMING PASS
   gen_slice[6].u_slice func fast scan_out[2] output_min -5.3 -22.0 16.7                          SLICE BUDGETS PASS
   func g_data[1].u_ram.u_macro data 69.6 585.1                                                   SRAM SLACK PASS
   pass VDD: worst 1.008% (7.05 mV), limit 2.2%; pass VSS: worst 0.796% (5.57 mV)                 IR TOP PASS
   pass VDD: slice 0.665% + top 1.008% = 1.673%; pass VSS: 1.300%                                 IR SUM PASS
   MACRO TEST ORDER CHECK PASS: 40 macros, length 1945
   VIEWS CHECK PASS; no model is optimistic by more than 1 ps at any port; VIEWS MODEL COMPARE PASS

The bad-input twins in the same list (``sram_slack_fault``, ``ir_top_fault``, ``ir_sum_fault``, ``views_model_compare_fault``) failed their checks, as they must.

Same layout as run dispatch-signoff-1
-------------------------------------

The DEF of every stage of both levels (the slice's final DEF, and the top's floorplan, placement, tree, route, ECO and slew stages) is byte for byte that of the build of run dispatch-signoff-1 (layout of commit a2768ca).
The GDS files of both levels differ only in the dates of their library and structure records.
Every figure of both sign-off reports equals that run's, except the time of the RTL simulation, and the mutants and their verdicts are the same.
The layout picture drawn from this build (``make picture_top``) is byte for byte the committed one.

Figures
-------

=========================  ==========================================  ==========================================
Figure                     vpk_slice                                   vpk_top
=========================  ==========================================  ==========================================
setup, every mode          +52.2 ps at SS                              +11.1 ps at SS
hold, every mode           +11.5 ps at FF                              +2.0 ps at FF
port registers             within 9.3 ps of the mean                   within 25.2 ps of the mean
mean clock arrival         272.7 / 185.2 / 137.1 ps (SS / TT / FF)     499.7 / 364.4 / 285.6 ps
clock slew, TT             36.3 ps                                     41.8 ps
power at the workload      46.88 mW                                    446.43 mW
static IR drop             0.665% VDD                                  0.80% VDD
mutants                    28 of 30, control 18 of 20                  27 of 30, control 19 of 20
=========================  ==========================================  ==========================================

Not run here
------------

Neither level's run with the release bars (``signoff run --release``), the timing-class records (``runs/class-*.rst``) and the project's IR checks at SS.
The surviving mutants were not run against other benches.
