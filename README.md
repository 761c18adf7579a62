# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed top built by make signoff at commit 5bb0556 (run signoff-clean-1), the eight slices as abstracts](doc/vpk_top_routed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Sign-off

The block is signed off by run signoff-clean-1 (runs/signoff-clean-1.rst): one `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 5bb0556 with an empty build folder rebuilt both levels to GDS, ECO and slew stages included, and ended with `vpk_slice` SIGNOFF PASS (27 checks) and `vpk_top` SIGNOFF PASS (28 checks) and every project check passing, with nothing pending.
In the clone sign-off's `lock` check has no locked limits to compare and reads N/A; `signoff lock` in the working checkout at the same commit passes.
Later commits change only documents, run records, the README and one comment in the RTL, after which the top's synthesized netlist is byte for byte the same.
The layout is byte for byte the one of run dispatch-signoff-1 (commit a2768ca) in every DEF, and every sign-off figure is the same.
Release 1.1 (commit 8aeb598, runs/release-1.1.rst) is the last release; since then the dispatch stage holds one slot for each lane position and slice, so that a vector waits only while a slot that one of its own lanes needs is full or a vector ahead of it waits, the `func` constraints of both levels time `scan_en`, and the SLVT share is measured on each level's final layout (doc/release.rst).

## Targets and results

Every figure below comes from run signoff-clean-1 (commit 5bb0556), unless the row names another run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slice | 952 ps | setup +52.2 ps at SS, hold +11.5 ps at FF, every mode (sign-off, routed, extracted); port registers within 9.3 ps of the mean clock arrival | signoff-clean-1 |
| Clock, top | 952 ps | setup +11.1 ps at SS, hold +2.0 ps at FF, every mode; no slew or load over its limit; port registers within 25.2 ps of the mean clock arrival (47.6 ps allowed); mean clock arrival 499.7 ps SS, 364.4 ps TT, 285.6 ps FF; clock slew 41.8 ps at TT | signoff-clean-1 |
| Flat timing, both levels | met in every mode | setup +8.9 ps (SS), hold +3.2 ps (FF) in func, mbist and shift; across the slice boundary +77.9 ps and +40.0 ps (`make flat_timing`) | signoff-clean-1 |
| Timing by class | margin that a small change of routing does not decide | request inputs +13.2 / +10.0 ps, accept to compare +40.7 / +21.1 ps, dispatch +56.4 / +6.1 ps, scan ports hold +6.8 ps, L2 outputs +147.0 / +66.7 ps (setup SS / hold FF), on the layout of release 1.0; not measured on this layout | runs/class-*.rst |
| Slice port budgets, eight contexts | one set that holds | one split in every mode (640 ps in, 580 ps out, outputs held 66 ps, scan outputs 22 ps, scan ports and `scan_en` 622 ps inside): holds in all eight contexts, worst margin +16.7 ps (`make slice_budgets`) | signoff-clean-1 |
| SRAM paths, slice | 40 ps setup slack on every functional SRAM input and read-data path, collars in | +69.6 ps worst into a data macro in func, +174.7 ps in mbist, read data +195.2 ps (`make sram_slack`, routed, extracted) | signoff-clean-1 |
| Throughput | 1,000 atomics per slice per kcycle | 1,000 with two lanes to every slice in lane positions drawn afresh for each vector; consecutive sweeps 1,000; one lane to every slice 1,000 vectors per kcycle; vectors that need none of a busy slice's slots are taken at every edge while it drains, unless a vector ahead of them waits for one (test=workload; at 4 slices the same, `make tb-4slice`) | signoff-clean-1, runs/tb-dispatch-1.rst |
| MBIST | 4,000 cycles or fewer, every macro, each result reported | 1,949 cycles on the final netlist (1,945 reported); a fault in every macro reports all 40 fail bits, one in slice 6's tag macro its bit alone | signoff-clean-1 (gate-level runs) |
| MBIST test order | the 40 macros with instance name, fail bit, step and first cycle | data macros together in cycles 8 to 1,287, tag macros in 1,288 to 1,927; the bench agrees in 5 tests and 40 single-macro fault runs (`make macro_test_order_check`) | signoff-clean-1 |
| Scan | 1,000 flops a chain at most, every chain shifts | 88 chains, 62,954 flops, 612 to 990 a chain; all shift on the final netlists with the slices in both orientations, and `scan_en` drops for a capture between two fills (`make scan_shift`) | signoff-clean-1 |
| Hand-off views | every view reads back | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC of both levels with the lists and a manifest (`make views`); every read-back passes (`make views_check`); no port group of either level's timing model is optimistic by more than 1 ps in any corner or mode (`make views_model_compare`: the top's scan outputs 0.1 ps optimistic on setup at SS, every other group pessimistic; the slice's 1.4 to 5.5 ps pessimistic) | signoff-clean-1 |
| Slice static IR | 0.8% (the slice's share of 3% at SS) | 0.665% VDD, 0.504% VSS at TT, where sign-off judges the share; at SS 0.821% VDD (over the share) and 0.580% VSS | signoff-clean-1, runs/ir-ss-1.rst |
| Top static IR and sum | 2.2%, 3% together, at SS (0.63 V) | at TT sign-off's ir check 0.80% VDD, 0.71% VSS, the project's check (`make ir_top`) 1.008% and 0.796%, with the slice 1.673% and 1.300% (`make ir_sum`); at SS sign-off's check 0.863% and 0.754%, with the slice 1.684% and 1.334% | signoff-clean-1, runs/ir-ss-1.rst |
| Power | planned about 160 mW | 446.4 mW at the workload at TT, 375.0 mW of it in the eight slices (46.9 mW each) and 71.4 mW in the spine | signoff-clean-1 |
| SLVT share | 32% at most | on each level's final layout: slice 0% of 22,820 cells, top 12.1% of 131,241 cells (8.9% after placement); fillers, decap cells, taps and macros not counted (`make vt_share`) | signoff-clean-1 |
| Channels between slices | 12 um at most | 11.99 um widest (spine column), rows 11.88 um apart | signoff-clean-1 (floorplan check) |
| Die | 1.3 tall as wide; goals 102,000 um2 (top), 7,600 um2 (slice) | 278.748 x 362.34 um = 101,002 um2 (1.30); slice 132.192 x 56.43 um = 7,460 um2; no strip without logic | signoff-clean-1 |
| Slice utilization | 62% | 62.1% of the core in cells, taps and macros | signoff-clean-1 (floorplan check) |
| Coverage | 90% lines and branches | top 99.25% lines, 98.42% branches; slice 98.8%, 98.4% | signoff-clean-1 |
| Mutants | sign-off's bars | top 27 of 30 (19 of 20 control); slice 28 of 30 (18 of 20 control) | signoff-clean-1 |
| DRC, LVS | clean | 0 violations of the judged rules at both levels; the GDS's metal traced to every cell pin | signoff-clean-1 |
| Cells | about 310,000 | 231,116 synthesized over both levels (8 x 18,135 + 86,036) | runs/sizing.rst |

## Status

The RTL was frozen at commit f808e9e. Since then it has changed for three named reasons: the update datapath split by macro pair (floorplan review FR-1, runs/slice-update-split-1.rst), the memory-test mode and the slices' collar select held in kept registers behind a wrapper (`vpk_mode_register`), so that the constraints name them after any synthesis run, and one dispatch slot for each lane position and slice (plan, Spine pipeline; DR-4), whose layout trials are in runs/top-dispatch-1.rst.

Closed since release 1.1:
- Vectors with lanes in any position: with the dispatch slots, a vector waits only for the slots that its own lanes need and for a vector ahead of it that waits, and the workload, sweeps and one-lane runs read 1,000 with lane positions drawn afresh, where the dispatch of release 1.1 read 699, 934 and 700 at 8 slices (runs/tb-dispatch-1.rst). The testbench's workload figure, which sign-off reads, comes from that traffic.
- `scan_en` is timed in the `func` mode of both levels (ten cycles, hold on the same edge, 622 ps inside the slice), with the reason in the constraints and the scan shift bench's assertion that the clock runs at the shift's period around each change, which is seen to fail at 952 ps (`make scan_en_fault`). The hand-off SDC of the `func` mode carries it.
- The SLVT share is measured on each level's final layout in CI after each GDS step (`make vt_share`, with its bad-input twin).
- `make tb-slice` and `make tb-slice-two-state` take the slice's file list from its design file and pass; both run in CI.
- Every ECO script in the tree runs in the flow of commit 5bb0556; none is kept for an earlier layout.
- The revised plan had a review of its own (Maipure-VPK design review, Dispatch review): fifteen cases, none needing an RTL change, each fixed in the plan or answered with the run that covers it. The testbench now checks `req_ready`, `rsp_valid` and `l2_valid` low from the second edge of a reset, and fails when the accept stage's ready register loses the pin's reset.

Open:
- Mutants that survive at the top (run signoff-clean-1, the same draw and verdicts as dispatch-signoff-1): `~mbist_mode_before` stuck at 0 in slice 6 (rtl/vpk_slice.sv:184), the collar-select clock inverted (runs/mutant-collar-select-1.rst), `reset_n` stuck at 0 on `line_valid` and, among the control mutants, stuck at 1 on `read_valid` in slice 6's lookup; at the slice, `u_queue.bypass` stuck at 0, bit 56 of the queue's value compare stuck at 0, and among the control mutants `~full` stuck at 1 on the queue's entry load and `mbist_mode_before` stuck at 0 (rtl/vpk_slice.sv:64). Only the collar-select one has a record; the others were not run against the slice's testbench or the reset check on this draw, and no test was added for them.
- The top's hold margin is small: +2.0 ps at FF on request inputs into the accept stage's port registers in sign-off, where the ECO stage's own extraction read +3.8 ps; its setup margin is +11.1 ps at SS on a request input.
- The SRAMs have typical-only timing views, so every figure that rests on them is an estimate, and the kit's extraction rules hold one process corner, so one SPEF of each level serves SS, TT and FF.
- The block's power at the workload (446.4 mW) is well over the plan's 160 mW, mostly in the SRAM macros as sign-off's power check models them.
- The timing-class records (runs/class-*.rst) were not made again on this layout, and neither level's run with the release bars (`signoff run --release`) was made on it.
- The slice's static drop at SS, 0.821% of 0.63 V on VDD, is above its 0.8% share, which sign-off judges at the typical corner (0.665%); the block's sum at SS, 1.684%, is inside the requirement's 3% (runs/ir-ss-1.rst). The project's own IR checks run only at the typical corner.
- CI takes 75 minutes against its aim of 30 (run ci-clean-4 below).
- The routed top needs a slew stage after its ECO stage: on the first layout with the slots, sign-off read twelve pins up to 45 ps over the 320 ps slew limit at SS where the ECO stage's own extraction read at most 24 ps over, on wires that go round crowded gcells near the foot band (runs/top-dispatch-1.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, takes the slice to GDS through its ECO stage and runs sign-off's routing and slack checks on it and the project's SRAM path slack check with its bad-input twin, takes the top at full size through placement, clock tree, routing, the ECO stage, the slew stage and GDS, measures the SLVT share on each level's final layout (with its bad-input twin), runs the slice's own testbench in both simulators and the workload at 4 slices, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, proves both levels' last netlists equal to the RTL, runs the scan shift check through every chain of the routed top, with a capture between two fills and the `scan_en` spacing assertion (with twins for a bypassed flop and for `scan_en` inside a functional period), runs the scan-port proof, the flat timing of both levels and the slice budgets in the eight routed contexts, each with its bad-input twin, checks the MBIST test-order list against the testbench and the scan chain list against the layout (each with its bad-input twin), builds the hand-off views and reads them back (with its bad-input twin) and compares the top's timing model with flat timing, runs sign-off's routing and slack checks on the routed top, and runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels.
The steps run in five lanes side by side (checks/ci.sh), each step waiting only for the steps whose results it reads. Both levels are synthesized together, sign-off's function checks start with the flow, the slice's checks and both early sign-off runs go beside the top's flow (the slice's own testbench in both simulators and the workload run at 4 slices first, while the slice is placed), and the routed top's checks go beside the top's layout sign-off. The flow takes eight threads and each other lane three or four, about 15 in all. Every step keeps its log in build/ci, and the output ends with each step's start and length, the wall time and the totals.
Other targets: `make tb` (every testbench run in the simulator), `make tb-4slice` (the workload run on the 4-slice package), `make tb-slice` and `make tb-slice-two-state` (the slice's own testbench), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice eco_slice gds_slice views_slice signoff_slice` (the slice to GDS, its views and its whole sign-off), `make cts_top grt_top route_top eco_top gds_top signoff_top picture_top`, `make floorplan_check`, `make reset_check`, `make scan_shift`, `make scan_ports` (with `scan_ports_fault`), `make scan_chain_list` (the scan chain list and its hand-off form, with `scan_chain_list_fault`), `make macro_test_order` (the MBIST test-order list, build/checks/mbist/vpk_macro_test_order.txt) and `make macro_test_order_check` (the list against the bench, with `macro_test_order_fault`), `make equiv_slice equiv_top`, `make vt_share` (with `vt_share_fault`), `make eco_slews_top` (the top's slew stage), `make scan_en_fault`, `make flat_timing slice_budgets sram_slack ir_top ir_sum` (each with a `_fault` twin that must fail; `ir_top` reads the power of the top's whole sign-off run and the slice's), `make views views_check views_model_compare` (the hand-off views of both levels, their read-back with its `views_check_fault` twin, and the top's timing model against flat timing), `make power_sources` (the IR analysis's feed points), and `make signoff`, which rebuilds both levels from the checkout, runs each level's whole sign-off and then the project's checks.

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
`.ci/run` in a clean clone of commit d91e264 with an empty HOME and an empty build folder (run ci-clean-4) took 4,502 s (75 minutes) alone on the machine, and all 51 steps passed. Its longest chain is the flow of both levels to the top's GDS (the top's routing took 1,231 s and its ECO stage 1,375 s) followed by the top's layout sign-off (1,388 s), so the aim of 30 minutes is missed; the limit is 180 minutes. In run ci-clean-3 (commit 5bb0556, 5,117 s beside run signoff-clean-1), CI's processes peaked at about 24 GB, in the top's layout sign-off. Run signoff-clean-1 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout) took 9,587 s on this machine, beside run ci-clean-3.
`build/` is a link to a folder outside the checkout and is never committed. A stage is redone when the content of one of its source files changes, not its date (checksum stamps under `build/content`). `make checksums` refreshes every stamp at once, as CI does before its lanes start, and `SIGNOFF_JOBS=N` sets the cores that each sign-off run of the make targets takes.
