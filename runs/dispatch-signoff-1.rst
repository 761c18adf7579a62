Sign-off of the layout with dispatch slots
==========================================

The layout is the one that the make targets of commit a2768ca build: the slice unchanged since release 1.1, and the top with one dispatch slot for each lane position and slice, its port buffers restored after the tree and the slew stage after its ECO stage (runs/top-dispatch-1.rst).
It was built in a working checkout with an empty build folder, in steps (``make views_slice``, ``make gds_top``, with three layout trials of the top between them), not by one ``make signoff`` on a clean checkout.
Sign-off then ran as ``make signoff_slice`` and ``make signoff_top`` with ``SIGNOFF_ARGS=--record`` (runs/signoff.csv), and each of the project's checks that ``make signoff`` runs was run on the same build.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vpk_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the top's run (5,589 s at 15 jobs, most of it in its three clock audits):

.. code-block:: text

   slack setup/func/SS 0.011077 ns (at least 0), req_lane_value[840] to u_accept.port_entry[840]$_DFF_P_/D
   slack hold/func/FF 0.001995 ns (at least 0), req_lane_index[263] to u_accept.port_entry[1287]$_DFF_P_/D
   clocks port_skew/func/SS/clk 0.025201 ns (at most 0.0476), mean 0.4997; 0 of 23746 port registers over
   clocks slew/func/TT 41.783 ps (at most 60); 0 of 23746 pins over
   electrical 19 of 19 items passed
   ir VDD 0.80 %, VSS 0.71 %
   power total 446.4 mW on the run test=workload, mode func, corner TT (each vpk_slice 46.88 mW)
   mutants 27 of 30 caught, control 19 of 20 (survivors: slice 6 ~mbist_mode_before stuck at 0, the collar-select clock, line_valid's and read_valid's reset in slice 6)
   coverage lines 99.245 %, branches 98.418 %

The slice's run: setup +52.2 ps at SS, hold +11.5 ps at FF, IR 0.665% VDD and 0.504% VSS, 46.88 mW, mutants 28 of 30 (18 of 20 control), coverage 98.8% and 98.4%.
The bench's figures, at both levels: ``slice_atomics_per_kcycle`` 1000, ``sweep_atomics_per_kcycle`` 1000, ``single_lane_vectors_per_kcycle`` 1000, ``mbist_cycles`` 1949.

Project checks
--------------

.. code-block:: text

   RESET CHECK PASS: no control output unknown after reset
   floorplan check, slice: 20 checks, 0 failed (utilization 62.1%, longest chain 613 flops)
   floorplan check, top: 21 checks, 0 failed (channels 11.99 um, 24 spine chains, longest 990 flops, SLVT 8.9% placed)
   PASS slvt_share: vpk_slice, 0.0% of 22820 cells are SLVT (0), at most 32%
   PASS slvt_share: vpk_top, 12.1% of 131241 cells are SLVT (15912), at most 32%
   SCAN CHAIN LIST PASS: 88 chains, 62954 flops, lengths 612 to 990, traced in the netlists, 4 slices FN and 4 N in the layout
   SCAN SHIFT PASS: 88 chains, 62954 flops, 2236 cycles of 10.000 ns and a capture, 71036 bits checked, 0 wrong, scan_en gaps 10000 ps or more
   SCAN PORTS PASS: 88 top scan inputs reach 88 SI pins and nothing else, through the slices' 8 scan inputs
   SRAM SLACK PASS (data macros +69.6 ps in func, +174.7 ps in mbist, read data +195.2 ps)
   MACRO TEST ORDER CHECK PASS: 40 macros, cycles and length checked in 5 fault-free tests, each macro's fail bit in its own fault run, length 1945
   func  slow setup wns_ps      8.9 tns_ps        0.0 boundary_wns_ps     77.9 worst rsp_data[10]
   func  fast hold  wns_ps      3.2 tns_ps        0.0 boundary_wns_ps     40.0 worst u_accept.port_entry[1287]$_DFF_P_/D
   FLAT TIMING PASS
   SLICE BUDGETS PASS (worst margin +16.7 ps, scan_out[2] of slice 6, hold at FF)
   pass VDD: slice 0.665% + top 1.008% = 1.673%, limit 3%
   pass VSS: slice 0.504% + top 0.796% = 1.300%, limit 3%
   IR SUM PASS
   VIEWS CHECK PASS
   no model is optimistic by more than 1 ps at any port
   VIEWS MODEL COMPARE PASS

Every bad-input twin failed as it must: floorplan, SLVT share (a third of the slice's cells planted as SLVT, a layout of fillers alone, a missing file), scan shift (a bypassed flop), ``scan_en`` (the shift at 952 ps: both changes flagged), scan chain list, scan ports, SRAM slack, flat timing, slice budgets, IR top and sum, views read-back and the model comparison (a planted 20 ps optimistic arc).
The top's timing model reads up to 0.1 ps optimistic on the setup of its scan outputs at SS, within the comparison's 1 ps.

Not run on this layout: ``signoff run --release`` at either level, the timing-class records (runs/class-*.rst) and CI.
The slice's sign-off, the project's checks and the top's sign-off shared the machine in part, which changes no figure.
