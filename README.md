# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed top of release 1.0 (the layout of commit 0e39433, the same as that of ec9a926), the eight slices as abstracts](doc/vpk_top_routed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Release 1.0

Release 1.0 is the design of commit 0e39433, built and judged by one `make signoff` run on a clean checkout of it (runs/release-1.0.rst); later commits change only documents, run records and the sign-off figures that run wrote.
The slice `vpk_slice` is signed off: SIGNOFF PASS in its whole run and with the release bars (`signoff run --release`).
The top `vpk_top` is not signed off: its whole run ends SIGNOFF OPEN, with 27 checks passed and only `ir` open under a pending row whose reason starts with 'tool:' (see Open); the project's own IR check and the IR sum stand in for it and pass.
doc/release.rst gives the release's contents and known limits, and doc/integration.rst what the chip team needs.

## Targets and results

Every figure below comes from the release run (runs/release-1.0.rst), on the layout that the make targets of commit 0e39433 build, unless the row names another run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slice | 952 ps | setup +52.2 ps at SS, hold +11.5 ps at FF, every mode (sign-off, routed, extracted); port registers within 6.1 ps of the mean clock arrival | release-1.0 |
| Clock, top | 952 ps | setup +12.1 ps at SS, hold +6.1 ps at FF, every mode; no slew or load over its limit; port registers within 22.2 ps of the mean clock arrival (47.6 ps allowed); mean clock arrival 473.8 ps SS, 351.0 ps TT, 279.2 ps FF; clock slew 44.8 ps at TT | release-1.0 |
| Flat timing, both levels | met in every mode | setup +13.3 ps (SS), hold +6.4 ps (FF) in func, mbist and shift; across the slice boundary +104.7 ps and +25.1 ps (`make flat_timing`) | release-1.0 |
| Timing by class | margin that a small change of routing does not decide | request inputs +13.2 / +10.0 ps, accept to compare +40.7 / +21.1 ps, dispatch +56.4 / +6.1 ps, scan ports hold +6.8 ps, L2 outputs +147.0 / +66.7 ps (setup SS / hold FF) | runs/class-*.rst |
| Slice port budgets, eight contexts | one set that holds | one split in every mode (640 ps in, 580 ps out, outputs held 66 ps, scan outputs 22 ps, scan ports 300 ps inside): holds in all eight contexts, worst margin +7.6 ps (`make slice_budgets`) | release-1.0 |
| SRAM paths, slice | 40 ps setup slack on every functional SRAM input and read-data path, collars in | +69.6 ps worst into a data macro in func, +174.7 ps in mbist, read data +195.2 ps (`make sram_slack`, routed, extracted) | release-1.0 |
| Throughput | 1,000 atomics per slice per kcycle | 1,000 | release-1.0 (test=workload) |
| MBIST | 4,000 cycles or fewer, every macro, each result reported | 1,949 cycles on the final netlist (1,945 reported); a fault in every macro reports all 40 fail bits, one in slice 6's tag macro its bit alone | release-1.0 (gate-level runs) |
| MBIST test order | the 40 macros with instance name, fail bit, step and first cycle | data macros together in cycles 8 to 1,287, tag macros in 1,288 to 1,927; the bench agrees in 5 tests and 40 single-macro fault runs (`make macro_test_order_check`) | release-1.0 |
| Scan | 1,000 flops a chain at most, every chain shifts | 80 chains, 54,962 flops, 612 to 985 a chain; all shift on the final netlists with the slices in both orientations (`make scan_shift`) | release-1.0 |
| Hand-off views | every view reads back | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC of both levels with the lists and a manifest (`make views`); every read-back passes (`make views_check`); the top's model is within 1.1 ps of flat timing on request, response and L2 ports and up to 22.5 ps optimistic on scan and reset ports | release-1.0 |
| Slice static IR | 0.8% | 0.666% VDD, 0.472% VSS | release-1.0 |
| Top static IR and sum | 2.2%, 3% together | the project's check (`make ir_top`, each slice's current at its pins): 0.989% VDD, 0.711% VSS; with the slice 1.655% and 1.184% (`make ir_sum`). Sign-off's ir check reads 4.19% and 3.93% at the nodes where it enters each slice's current, every other instance within 0.77% (open, see below) | release-1.0 |
| Power | planned about 160 mW | 415.9 mW at the workload at TT, 368.8 mW of it in the eight slices (46.1 mW each) | release-1.0 |
| SLVT share | 32% at most | slice 0%, top 6.7% of 101,204 cells | release-1.0 (floorplan check) |
| Channels between slices | 12 um at most | 11.99 um widest (spine column), rows 11.88 um apart | release-1.0 (floorplan check) |
| Die | 1.3 tall as wide; goals 102,000 um2 (top), 7,600 um2 (slice) | 278.748 x 362.34 um = 101,002 um2 (1.30); slice 132.192 x 56.43 um = 7,460 um2; no strip without logic | release-1.0 |
| Slice utilization | 62% | 62.1% of the core in cells, taps and macros | release-1.0 (floorplan check) |
| Coverage | 90% lines and branches | top 99.25% lines, 98.47% branches; slice 98.8%, 98.4% | release-1.0 |
| Mutants | sign-off's bars | top 27 of 30 (19 of 20 control); slice 29 of 30 (18 of 20 control) | release-1.0 |
| DRC, LVS | clean | 0 violations of the judged rules at both levels; the GDS's metal traced to every cell pin | release-1.0 |
| Cells | about 310,000 | 215,312 synthesized over both levels (8 x 18,130 + 71,076) | release-1.0, runs/sizing.rst |

## Status

The RTL was frozen at commit f808e9e. Since then it has changed for two named reasons: the update datapath split by macro pair (floorplan review FR-1, runs/slice-update-split-1.rst), and the memory-test mode and the slices' collar select held in kept registers behind a wrapper (`vpk_mode_register`), so that the constraints name them after any synthesis run.

Closed in this release:
- The outline that the block fills (runs/slice-outline-2.rst, runs/top-outline-2.rst), both die-area goals met.
- The slice: SIGNOFF PASS, with the release bars, built to one port budget split in every mode that holds in all eight contexts of the top.
- The top's timing, with margin at sign-off and in flat timing, by class (runs/class-*.rst): the ECO stage's targets set from the measured gap to sign-off (doc/plan.rst, Repair targets), the slews closed by keeping chains of buffers and inverters on the side of the spine column where their ends are (runs/top-crossings-1.rst).
- The project's checks on the release run: reset, floorplan, scan shift, scan ports, flat timing, slice budgets, SRAM slack, IR of the top and IR sum, MBIST test order, hand-off views and their read-back.
- The hand-off views, the scan chain list and the macro test-order list, and the integration notes (doc/integration.rst).

Open (signoff/pending lists each with its figure):
- Sign-off's ir check at the top (pending row with a 'tool:' reason): it enters each hardened slice's whole current at one node on each of the slice's 11 M6 supply straps, all at the slice's middle x, so the current leaves through the one or two M7 straps beside that point; it reads 4.19% VDD and 3.93% VSS there, while every other instance of the top is within 0.68% and 0.77%. The project's check with each slice's current at its pins reads 0.989% and 0.711%, and the sum with the slice 1.655% and 1.184% (runs/top-ir-2.rst gives the solver's lines). Because of this row the top is SIGNOFF OPEN, not PASS, and its release bars fail.
- Four mutants survive at the top: two on the slices' valid bits, which the slice's own testbench catches; `read_valid` left out of reset, which the project's four-state reset check catches; and the collar-select register's clock inverted, which no testbench run shows (runs/release-1.0.rst).
- The top's timing model is optimistic against flat timing by up to 12.5 ps of setup and 22.5 ps of hold on the scan and reset ports (doc/integration.rst, Hand-off views).
- The SRAMs have typical-only timing views, so every figure that rests on them is an estimate.

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, takes the slice to GDS through its ECO stage and runs sign-off's routing and slack checks on it and the project's SRAM path slack check with its bad-input twin, takes the top at full size through placement, clock tree, routing, the ECO stage and GDS, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, proves both levels' last netlists equal to the RTL, runs the scan shift check through every chain of the routed top, runs the scan-port proof, the flat timing of both levels and the slice budgets in the eight routed contexts, each with its bad-input twin, checks the MBIST test-order list against the testbench and the scan chain list against the layout (each with its bad-input twin), builds the hand-off views and reads them back (with its bad-input twin) and compares the top's timing model with flat timing, runs sign-off's routing and slack checks on the routed top, and runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels.
The steps run in five lanes side by side (checks/ci.sh), each step waiting only for the steps whose results it reads. Both levels are synthesized together, sign-off's function checks start with the flow, the slice's checks and both early sign-off runs go beside the top's flow, and the routed top's checks go beside the top's layout sign-off. The flow takes eight threads and each other lane three or four, about 15 in all. Every step keeps its log in build/ci, and the output ends with each step's start and length, the wall time and the totals.
Other targets: `make tb` (every testbench run in the simulator), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice eco_slice gds_slice views_slice signoff_slice` (the slice to GDS, its views and its whole sign-off), `make cts_top grt_top route_top eco_top gds_top signoff_top picture_top`, `make floorplan_check`, `make reset_check`, `make scan_shift`, `make scan_ports` (with `scan_ports_fault`), `make scan_chain_list` (the scan chain list and its hand-off form, with `scan_chain_list_fault`), `make macro_test_order` (the MBIST test-order list, build/checks/mbist/vpk_macro_test_order.txt) and `make macro_test_order_check` (the list against the bench, with `macro_test_order_fault`), `make equiv_slice equiv_top`, `make flat_timing slice_budgets sram_slack ir_top ir_sum` (each with a `_fault` twin that must fail; `ir_top` reads the power of the top's whole sign-off run and the slice's), `make views views_check views_model_compare` (the hand-off views of both levels, their read-back with its `views_check_fault` twin, and the top's timing model against flat timing), `make power_sources` (the IR analysis's feed points), and `make signoff`, which rebuilds both levels from the checkout, runs each level's whole sign-off and then the project's checks.

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
`.ci/run` at commit b0bcbdd, run in a working checkout with an empty build folder (not yet in a clean clone) while other jobs kept about eight cores of the machine busy, took 2,581 s (43 minutes), and all 43 steps passed. Both levels' DEF and netlists are byte for byte those of the release run. Its longest chain is the flow of both levels to the top's GDS (1,607 s, of which the top's ECO stage took 959 s) followed by the top's layout sign-off (974 s), so the aim of 30 minutes is not met. The limit is 180 minutes. The last complete run in a clean clone, with the steps one after another, took 4,443 s. The CI's processes peaked at about 24 GB, in the top's layout sign-off. The release run (`make signoff SIGNOFF_ARGS=--record` from a clean checkout) took 7,832 s on this machine.
`build/` is a link to a folder outside the checkout and is never committed. A stage is redone when the content of one of its source files changes, not its date (checksum stamps under `build/content`). `make checksums` refreshes every stamp at once, as CI does before its lanes start, and `SIGNOFF_JOBS=N` sets the cores that each sign-off run of the make targets takes.
