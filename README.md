# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed top of release 1.1 (the layout of commit 8aeb598), the eight slices as abstracts](doc/vpk_top_routed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Release 1.1

Release 1.1 is the design of commit 8aeb598, built and judged by one `make signoff` run on a clean checkout of it (runs/release-1.1.rst); later commits change only documents, run records and the sign-off figures that run wrote.
Both levels are signed off: the slice `vpk_slice` and the top `vpk_top` end SIGNOFF PASS in their whole runs, with nothing pending, and the slice's run with the release bars (`signoff run --release`) ends SIGNOFF PASS too. The top's run with the release bars had not ended when this was committed: the 22 checks that had ended all passed, and the rest waited on its last clock audit (runs/release-1.1.rst).
Release 1.1 changes no function and no target of release 1.0 (commit 0e39433, runs/release-1.0.rst), which the top did not pass only because of sign-off's ir check.
doc/release.rst gives what changed and why, the release's contents and known limits, and doc/integration.rst what the chip team needs.

## Targets and results

Every figure below comes from the release run (runs/release-1.1.rst), on the layout that the make targets of commit 8aeb598 build, unless the row names another run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slice | 952 ps | setup +52.2 ps at SS, hold +11.5 ps at FF, every mode (sign-off, routed, extracted); port registers within 6.1 ps of the mean clock arrival | release-1.1 |
| Clock, top | 952 ps | setup +5.8 ps at SS, hold +7.1 ps at FF, every mode; no slew or load over its limit; port registers within 13.6 ps of the mean clock arrival (47.6 ps allowed); mean clock arrival 567.1 ps SS, 405.5 ps TT, 313.1 ps FF; clock slew 40.8 ps at TT | release-1.1 |
| Flat timing, both levels | met in every mode | setup +11.9 ps (SS), hold +10.7 ps (FF) in func, mbist and shift; across the slice boundary +125.0 ps and +28.1 ps (`make flat_timing`) | release-1.1 |
| Timing by class | margin that a small change of routing does not decide | request inputs +13.2 / +10.0 ps, accept to compare +40.7 / +21.1 ps, dispatch +56.4 / +6.1 ps, scan ports hold +6.8 ps, L2 outputs +147.0 / +66.7 ps (setup SS / hold FF), on the layout of release 1.0; not measured again on 1.1, whose worst setup is +5.8 ps on a request input | runs/class-*.rst |
| Slice port budgets, eight contexts | one set that holds | one split in every mode (640 ps in, 580 ps out, outputs held 66 ps, scan outputs 22 ps, scan ports 300 ps inside): holds in all eight contexts, worst margin +15.4 ps (`make slice_budgets`) | release-1.1 |
| SRAM paths, slice | 40 ps setup slack on every functional SRAM input and read-data path, collars in | +69.6 ps worst into a data macro in func, +174.7 ps in mbist, read data +195.2 ps (`make sram_slack`, routed, extracted) | release-1.1 |
| Throughput | 1,000 atomics per slice per kcycle | 1,000 | release-1.1 (test=workload) |
| MBIST | 4,000 cycles or fewer, every macro, each result reported | 1,949 cycles on the final netlist (1,945 reported); a fault in every macro reports all 40 fail bits, one in slice 6's tag macro its bit alone | release-1.1 (gate-level runs) |
| MBIST test order | the 40 macros with instance name, fail bit, step and first cycle | data macros together in cycles 8 to 1,287, tag macros in 1,288 to 1,927; the bench agrees in 5 tests and 40 single-macro fault runs (`make macro_test_order_check`) | release-1.1 |
| Scan | 1,000 flops a chain at most, every chain shifts | 80 chains, 54,962 flops, 612 to 985 a chain; all shift on the final netlists with the slices in both orientations (`make scan_shift`) | release-1.1 |
| Hand-off views | every view reads back | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC of both levels with the lists and a manifest (`make views`); every read-back passes (`make views_check`); neither level's timing model is optimistic on any port group, corner or mode (`make views_model_compare`: the top's 0.2 to 8.2 ps pessimistic, the slice's 1.4 to 5.5 ps) | release-1.1 |
| Slice static IR | 0.8% | 0.666% VDD, 0.472% VSS | release-1.1 |
| Top static IR and sum | 2.2%, 3% together | sign-off's ir check 0.898% VDD, 0.700% VSS, each slice's current entered over the 121 pieces of each supply pin (4.19% and 3.93% at 1.0, runs/top-ir-3.rst); the project's check (`make ir_top`) 1.001% and 0.775%, with the slice 1.667% and 1.247% (`make ir_sum`) | release-1.1 |
| Power | planned about 160 mW | 416.5 mW at the workload at TT, 368.8 mW of it in the eight slices (46.1 mW each) | release-1.1 |
| SLVT share | 32% at most | slice 0%, top 6.0% of 101,331 cells | release-1.1 (floorplan check) |
| Channels between slices | 12 um at most | 11.99 um widest (spine column), rows 11.88 um apart | release-1.1 (floorplan check) |
| Die | 1.3 tall as wide; goals 102,000 um2 (top), 7,600 um2 (slice) | 278.748 x 362.34 um = 101,002 um2 (1.30); slice 132.192 x 56.43 um = 7,460 um2; no strip without logic | release-1.1 |
| Slice utilization | 62% | 62.1% of the core in cells, taps and macros | release-1.1 (floorplan check) |
| Coverage | 90% lines and branches | top 99.25% lines, 98.47% branches; slice 98.8%, 98.4% | release-1.1 |
| Mutants | sign-off's bars | top 27 of 30 (19 of 20 control); slice 29 of 30 (18 of 20 control) | release-1.1 |
| DRC, LVS | clean | 0 violations of the judged rules at both levels; the GDS's metal traced to every cell pin | release-1.1 |
| Cells | about 310,000 | 215,312 synthesized over both levels (8 x 18,130 + 71,076) | release-1.1, runs/sizing.rst |

## Status

The RTL was frozen at commit f808e9e. Since then it has changed for two named reasons: the update datapath split by macro pair (floorplan review FR-1, runs/slice-update-split-1.rst), and the memory-test mode and the slices' collar select held in kept registers behind a wrapper (`vpk_mode_register`), so that the constraints name them after any synthesis run.

Closed in release 1.1 (doc/release.rst gives what changed against 1.0, and why):
- Sign-off's ir check at the top: the slice's abstract states its supply pins as the pieces of its M6 straps where the top's M7 straps land, so the check enters each slice's current over all 121 pieces of a rail instead of one point of each strap (runs/top-ir-3.rst). It read 4.19% VDD and 3.93% VSS at 1.0 and reads 0.898% and 0.700% in the release run; the pending list is empty.
- Timing models that are never optimistic: both levels' models are compared with flat timing per port group, corner and mode, and the comparison fails past 1 ps of optimism (runs/views-model-1.rst). The 1.0 figures of 12.5 ps and 22.5 ps came mostly from the comparison itself; the remaining 2 ps came from the model writer's ideal input edges, which the models now correct on the early side.
- The collar-select clock mutant: no top port can show it, because the interface leaves the edge at which the collars change select free inside the memory test's settling and draining cycles (runs/mutant-collar-select-1.rst). It stays a listed survivor and no test was added.
- CI runs its steps in five lanes side by side (runs/runs.csv, ci-lanes-1).
- What release 1.0 closed stands (runs/release-1.0.rst): the outline and both die-area goals, the slice built to one port budget split that holds in all eight contexts, the hand-off views and lists, and the project's checks, all passing again in the release 1.1 run.

Open:
- The top's verdict with the release bars: its run had not ended at this commit (22 checks passed, none failed, `clocks` and the checks after it still running), so only the whole run's SIGNOFF PASS is recorded for the top.
- CI takes 41 minutes in a clean clone against an aim of 30: the top's ECO stage and its layout sign-off, one after the other, set the floor (runs/runs.csv, ci-clean-1).
- Three further mutants survive at the top, each caught elsewhere: two on the slices' valid bits, which the slice's own testbench catches, and `read_valid` left out of reset, which the project's four-state reset check catches (runs/release-1.0.rst).
- The SRAMs have typical-only timing views, so every figure that rests on them is an estimate, and the kit's extraction rules hold one process corner, so one SPEF of each level serves SS, TT and FF.
- The block's power at the workload (about 416 mW) is well over the plan's 160 mW, mostly in the SRAM macros as sign-off's power check models them.
- The top's worst setup slack is +5.8 ps at SS (+12.1 ps at 1.0), on a request input into the accept stage, and its mean clock arrival is about 93 ps later than at 1.0 (567.1 ps at SS); the layout still passes every check, but the cause of the later arrival was not analyzed, and the timing-class records (runs/class-*.rst) were not made again on this layout.

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, takes the slice to GDS through its ECO stage and runs sign-off's routing and slack checks on it and the project's SRAM path slack check with its bad-input twin, takes the top at full size through placement, clock tree, routing, the ECO stage and GDS, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, proves both levels' last netlists equal to the RTL, runs the scan shift check through every chain of the routed top, runs the scan-port proof, the flat timing of both levels and the slice budgets in the eight routed contexts, each with its bad-input twin, checks the MBIST test-order list against the testbench and the scan chain list against the layout (each with its bad-input twin), builds the hand-off views and reads them back (with its bad-input twin) and compares the top's timing model with flat timing, runs sign-off's routing and slack checks on the routed top, and runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels.
The steps run in five lanes side by side (checks/ci.sh), each step waiting only for the steps whose results it reads. Both levels are synthesized together, sign-off's function checks start with the flow, the slice's checks and both early sign-off runs go beside the top's flow (the slice's own testbench in both simulators and the workload run at 4 slices first, while the slice is placed), and the routed top's checks go beside the top's layout sign-off. The flow takes eight threads and each other lane three or four, about 15 in all. Every step keeps its log in build/ci, and the output ends with each step's start and length, the wall time and the totals.
Other targets: `make tb` (every testbench run in the simulator), `make tb-4slice` (the workload run on the 4-slice package), `make tb-slice` and `make tb-slice-two-state` (the slice's own testbench), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice eco_slice gds_slice views_slice signoff_slice` (the slice to GDS, its views and its whole sign-off), `make cts_top grt_top route_top eco_top gds_top signoff_top picture_top`, `make floorplan_check`, `make reset_check`, `make scan_shift`, `make scan_ports` (with `scan_ports_fault`), `make scan_chain_list` (the scan chain list and its hand-off form, with `scan_chain_list_fault`), `make macro_test_order` (the MBIST test-order list, build/checks/mbist/vpk_macro_test_order.txt) and `make macro_test_order_check` (the list against the bench, with `macro_test_order_fault`), `make equiv_slice equiv_top`, `make flat_timing slice_budgets sram_slack ir_top ir_sum` (each with a `_fault` twin that must fail; `ir_top` reads the power of the top's whole sign-off run and the slice's), `make views views_check views_model_compare` (the hand-off views of both levels, their read-back with its `views_check_fault` twin, and the top's timing model against flat timing), `make power_sources` (the IR analysis's feed points), and `make signoff`, which rebuilds both levels from the checkout, runs each level's whole sign-off and then the project's checks.

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
`.ci/run` in a clean clone of commit c4c8e38 with an empty HOME and an empty build folder took 2,461 s (41 minutes), and all 44 steps passed; the release run's top sign-off and the top's run with the release bars shared the machine for all of it. Its longest chain is the flow of both levels to the top's GDS (the top's ECO stage took 679 s) followed by the top's layout sign-off (1,110 s), so the aim of 30 minutes is not met; the limit is 180 minutes. An earlier run of the lanes at b0bcbdd, in a working checkout with an empty build, took 2,581 s, and the last run with the steps one after another took 4,443 s. CI's processes peaked at about 24 GB, in the top's layout sign-off. The release 1.1 run (`make signoff SIGNOFF_ARGS=--record` from a clean checkout) took 6,949 s on this machine.
`build/` is a link to a folder outside the checkout and is never committed. A stage is redone when the content of one of its source files changes, not its date (checksum stamps under `build/content`). `make checksums` refreshes every stamp at once, as CI does before its lanes start, and `SIGNOFF_JOBS=N` sets the cores that each sign-off run of the make targets takes.
