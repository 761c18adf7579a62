# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed top, the eight slices as abstracts](doc/vpk_top_routed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the slice come from its whole sign-off run on the build of commit efb2495 (runs/slice-outline-2.rst, SIGNOFF PASS).
Figures of the top come from the layout that the make targets of commit 2f2c278 build (runs/top-outline-2.rst), with the top's whole sign-off run on it (runs/top-signoff-5.rst) and the project's checks on the same build; after that run the ECO stage's targets were raised (commit 48bad99), and sign-off's slack and electrical checks alone were run again on the new layout (runs/top-eco-2.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, SS, slice | 952 ps | setup +53.1 ps at SS, hold +8.2 ps at FF, every mode (sign-off, routed, extracted); port registers within 6.6 ps of the mean clock arrival | slice-outline-2 |
| Clock, SS, top | 952 ps | setup +12.5 ps at SS and hold +3.4 ps at FF in every mode after the raised ECO targets (top-eco-2; the whole run, before them, read +15.4 ps and missed hold by 2.5 ps on 6 endpoints); 3 pins over the 320 ps slew limit (see Open); port registers within 21.1 ps of the mean clock arrival (window 47.6 ps), clock slew 46.4 ps at TT, insertion 485.2 ps at SS | top-signoff-5, top-eco-2 |
| Flat timing, both levels | met in every mode | setup +13.4 ps (SS), hold +6.5 ps (FF) in every mode; across the slice boundary +150.5 ps and +10.9 ps (layout with the raised ECO targets; +15.6 and +4.6 ps before them) | top-eco-2, top-outline-2 (`make flat_timing`) |
| Slice port budgets, eight contexts | one set that holds | one split in every mode (640 ps in, 580 ps out, outputs held 52 ps, scan ports 300 ps inside): inputs and output setup hold with 101.9 ps or more; output hold missed by up to 9.4 ps on the write-back outputs and 3.5 ps on the scan outputs (see Open) | top-outline-2 (`make slice_budgets`) |
| Hand-off views | every view reads back in the layout viewer, the layout tool and the timer | 23 files with a manifest; the manifest's checksums, both GDS, both abstracts and the netlists with their Liberty, SPEF and SDC in every mode at SS and FF read back (`make views_check`), and each read-back fails on its planted fault (`make views_check_fault`); the top's model is within 3.0 ps of flat timing at every port group (`make views_model_compare`) | an earlier layout, the build of commit 15ebd59, not the delivered one |
| SRAM paths, slice | 40 ps setup slack on every functional SRAM input and read-data path, collars in | met at SS in func and mbist (`make sram_slack`, routed, extracted): worst +67.4 ps into a data macro's inputs in func, +263.9 ps in mbist, read data +171.9 ps (tag macro) | slice-outline-2 |
| Throughput | 1,000 atomics per slice per kcycle | 1000 | bench test=workload |
| MBIST | 4,000 cycles or fewer | 1,949 (RTL and both slice netlists); a fault in every macro sets all 40 fail bits | bench test=mbist, test=mbist_fault, slice gatesim |
| MBIST test order | the 40 macros with instance name, fail bit, step and first cycle, as the bench runs them | data macros together in cycles 8 to 1287 and tag macros in 1288 to 1927, counted from the controller's start, in a test of 1945 cycles (the response's count). The bench shows these cycles for every macro in all five tests of test=mbist, and a stuck bit in each macro alone sets exactly its listed bit (RTL) | `make macro_test_order_check` |
| Scan chain hand-off | the 80 chains in port order with partition, length and flops in shift order, for both slice orientations | traced in the final netlists and held against the layout's chain lists, with the left column placed FN and the right N in the top's DEF, and the order through a slice is the slice netlist's in both orientations. Run only on an older complete build, not on the current layout | `make scan_chain_list` |
| Slice utilization | 62% | 62.5% placed (the floorplan check reads 62.1%) | slice-outline-2 |
| Slice static IR | 0.8% | 0.666% VDD, 0.473% VSS | slice-outline-2 |
| Top static IR and sum | 2.2%, 3% together | the project's own check (`make ir_top`, each slice's current at its pins): 1.014% VDD, 0.851% VSS; sum with the slice 1.680% and 1.324% (`make ir_sum`). Sign-off's ir check reads 4.18% and 3.93% at the nodes where it enters each slice's current, every other instance within 0.81% (a tool limit, see Open) | top-signoff-5, runs/top-ir-2.rst |
| SLVT share | 32% at most | slice 0%, top 11.2% of 108,154 cells after the ECO stage | slice-outline-2, top-signoff-5 |
| Scan chains | 1,000 flops at most | slice 8 chains, longest 613; spine 16, longest 985; all 80 chains shift on the routed top's netlist | floorplan check, scan shift check |
| Channels between slices | 12 um at most | 11.99 um widest (spine column), rows 11.88 um apart | floorplan check |
| Die | 1.3 tall as wide; goals 102,000 um2 (top), 7,600 um2 (slice) | 278.748 x 362.34 um = 101,002 um2 (1.30); slice 132.192 x 56.43 um = 7,460 um2; no strip without logic | top-outline-2, slice-outline-2 |
| Coverage | 90% lines and branches | 99.25% lines, 98.47% branches | top-signoff-5 (coverage) |
| Mutants | sign-off's bars | top 27 of 30 (19 of 20 control); slice 29 of 30 (18 of 20 control) | top-signoff-5, slice-outline-2 |
| Cells | about 310,000 | 215,312 synthesized over both levels (8 x 18,130 + 71,076) | runs/sizing.rst |

## Status

The RTL was frozen at commit f808e9e. Since then it has changed for two named reasons: the update datapath split by macro pair (floorplan review FR-1, runs/slice-update-split-1.rst), and the memory-test mode and the slices' collar select held in kept registers behind a wrapper (`vpk_mode_register`), so that the constraints name them after any synthesis run.

Closed:
- The outline that the block fills: the slice reshaped to 132.192 x 56.43 um with its data macros in one row of two facing pairs, each pair with its own update datapath, and the die to 278.748 x 362.34 um (101,002 um2) with the two slice columns and the spine column filling its width (runs/slice-outline-2.rst, runs/top-outline-2.rst); both die-area goals are met.
- The slice: whole sign-off SIGNOFF PASS on the reshaped layout, built to one port budget split in every mode, with an ECO stage on its routed database; the SRAM paths keep 67.4 ps of setup slack or more (`make sram_slack`, with its bad-input twin, in CI and in `make signoff`).
- The top routed to GDS with the slices merged, no router violation; flat timing of both levels in every mode and corner, scan shift through all 80 chains, the scan-port proof, equivalence of both levels' final netlists to the RTL, the floorplan check and the reset check pass on it.
- Static IR: the project's own check of the top reads 1.014% VDD and 0.851% VSS, and the IR sum 1.680% and 1.324% (runs/top-ir-2.rst).
- MBIST: a fault in every macro sets all 40 fail bits, and the collar mutant that survived is caught; the slice's own bench catches the valid-bit mutants that no top-level port can show (runs/mbist-faults-1.rst).
- The tool names stand only in tools/ (CI reads its tool list from tools/required.txt), and the memory-test mode is held through a kept register that survives any synthesis run.

Open (signoff/pending lists each with its figure):
- The top's whole sign-off on the reshaped layout (runs/top-signoff-5.rst) ended SIGNOFF FAIL, 26 checks passed, ir open under its 'tool:' row, and two checks failed: hold at FF by 2.5 ps on 6 endpoints (a slice's write-back outputs into the fourth row's merge registers, where the ECO stage's own extraction read +4.2 ps) and the 320 ps slew limit on 3 pins (371.3 ps at most). The ECO stage's targets were then raised by the measured gap (12 ps of hold, slews 20% under the limit); sign-off's slack check passes on the new layout (setup +12.5 ps, hold +3.4 ps), but its electrical check still finds 3 slews at SS (410.3 ps at most) and 1 at TT and FF, on inputs of the transport stage in the gaps beside the spine column, which is a pending row (runs/top-eco-2.rst). No whole run was made on the new layout, so the top is not signed off.
- Sign-off's ir check (pending row with a 'tool:' reason): it enters each hardened slice's whole current at one node on each of the slice's 11 M6 supply straps, all at the slice's middle x, so the current leaves through the one or two M7 straps beside that point; it reads 4.18% and 3.93% there, while every other instance is within 0.81% and the project's check with the current at the slice's pins reads 1.014% and 0.851% (runs/top-ir-2.rst gives the solver's lines).
- Slice budgets: the routed contexts ask the write-back outputs to hold up to 61.4 ps past the slice's mean clock arrival against the split's 52 ps (short by up to 9.4 ps in four contexts, on the layout with the raised ECO targets) and the scan outputs 18.5 ps against 15 ps; inputs and output setup hold with 101.9 ps or more, and the flat timing of both levels holds these paths (+4.6 ps at FF). The next split needs both levels built again (CI lists `slice_budgets` as a known miss in checks/ci_pending, and `signoff_top_layout` until a clean build has passed its raised ECO targets).
- Not done in this pass: run records for each timing class (request inputs, accept to compare, dispatch enables, scan ports, L2 outputs, hold) with the flow's repair targets set from the measured gap to sign-off; the top's insertion delay fell from about 550 ps to 485.2 ps at SS with the smaller die, and the request inputs' hold no longer misses, but their port registers' window was not reported on its own.
- The three surviving top mutants: two valid-bit mutants that no top-level port can show (the slice's own bench catches them) and a clock inversion at a slice's collar-select register that no bench run shows (runs/top-signoff-5.rst).
- The hand-off views and their read-back were run only on an earlier layout (the build of commit 15ebd59), and CI does not run them. `make views` takes the macro test-order list from `make macro_test_order`, which this checkout does not define yet, so it stops there.
- CI was not run on this pass's checkout here; a whole `make signoff` from a clean checkout was not run either (the two levels' whole runs above were made on the build of this machine).

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, takes the slice to GDS through its ECO stage and runs sign-off's routing and slack checks on it and the project's SRAM path slack check with its bad-input twin, takes the top at full size through placement, clock tree, routing, the ECO stage and GDS, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, proves both levels' last netlists equal to the RTL, runs the scan shift check through every chain of the routed top, runs the scan-port proof, the flat timing of both levels and the slice budgets in the eight routed contexts, each with its bad-input twin, checks the MBIST test-order list against the testbench and the scan chain list against the layout (each with its bad-input twin), builds the hand-off views and reads them back (with its bad-input twin) and compares the top's timing model with flat timing, runs sign-off's routing and slack checks on the routed top, and runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels.
Other targets: `make tb` (every testbench run in the simulator), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice eco_slice gds_slice views_slice signoff_slice` (the slice to GDS, its views and its whole sign-off), `make cts_top grt_top route_top eco_top gds_top signoff_top picture_top`, `make floorplan_check`, `make reset_check`, `make scan_shift`, `make scan_ports` (with `scan_ports_fault`), `make scan_chain_list` (the scan chain list and its hand-off form, with `scan_chain_list_fault`), `make macro_test_order` (the MBIST test-order list, build/checks/mbist/vpk_macro_test_order.txt) and `make macro_test_order_check` (the list against the bench, with `macro_test_order_fault`), `make equiv_slice equiv_top`, `make flat_timing slice_budgets sram_slack ir_top ir_sum` (each with a `_fault` twin that must fail; `ir_top` reads the power of the top's whole sign-off run and the slice's), `make views views_check views_model_compare` (the hand-off views of both levels, their read-back with its `views_check_fault` twin, and the top's timing model against flat timing), `make power_sources` (the IR analysis's feed points), and `make signoff`, which rebuilds both levels from the checkout, runs each level's whole sign-off and then the project's checks.

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
CI's last complete run in a clean clone (the landing of the previous closure pass) took 4,622 s, 77 minutes, against an aim of 30 minutes and a limit of 180. CI has not been run on this pass's checkout here.
`build/` is a link to a folder outside the checkout and is never committed. A stage is redone when the content of one of its source files changes, not its date (checksum stamps under `build/content`).
