# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed top, the eight slices as abstracts](doc/vpk_top_routed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the slice come from its whole sign-off runs on the layout built at commit 0e1894c (runs/slice-signoff-2.rst, SIGNOFF PASS) and, at the second budget split, on the checkout of commit e24481d (runs/slice-signoff-3.rst, SIGNOFF PASS).
Figures of the top come from the routed layout of the committed flow (trial P6 in runs/top-route-6.rst: flow of commit 0e86e96, built by the same make targets as CI, which rebuilt it identically at commit ae3a868), with the top's whole sign-off run on it (runs/top-signoff-2.rst, checkout of commit 5ea054f) and the project's checks on it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, SS, slice | 952 ps | setup +4.1 ps, hold +1.6 ps at FF (sign-off, routed, extracted) | slice-signoff-2 |
| Clock, SS, top | 952 ps | setup +4.07 ps at SS, hold +0.66 ps at FF, every mode, none missing (sign-off's whole run, routed, extracted); port registers within 25.0 ps of the mean clock arrival (window 47.6 ps), clock slew 42.9 ps at TT | top-signoff-2 on P6 |
| Flat timing, both levels | met in every mode | setup +4.9 ps (SS), hold +1.5 ps (FF) in every mode, port delays from the top registers' mean as in the top's sign-off; across the slice boundary +162.8 ps and +4.2 ps | top-flat-2 on P6 (runs/slice-budgets-1.rst) |
| Slice port budgets, eight contexts | one set that holds | holds at the split that sign-off takes (520 ps in, 580 ps out, outputs held 32 ps, scan ports 172 ps inside): worst margin 2.0 ps (wb_data output hold); the first split, to which the layout was built, missed | slice-budgets-1 on P6 |
| Throughput | 1,000 atomics per slice per kcycle | 1000 | bench test=workload |
| MBIST | 4,000 cycles or fewer | 1,949 (RTL and both slice netlists) | bench test=mbist, slice gatesim |
| Slice utilization | 62% | 61.9% placed | slice-outline |
| Slice static IR | 0.8% | 0.67% VDD, 0.45% VSS | slice-signoff-3 |
| Top static IR and sum | 2.2%, 3% together | missed: 5.18% VDD, 5.95% VSS at the top with each slice counted at its own run's 45.58 mW (the top's own cells up to 2.23% and 3.6%); 5.85% and 6.40% with the slice's drop. With the slices' current left out (first run): 1.161% and 0.979%, sum 1.827% and 1.430% | top-signoff-2 (both runs), slice-signoff-3 |
| SLVT share | 32% at most | slice 0%, top 12.2% of 103,679 cells after the ECO stage's threshold swap | slice-signoff-2, final DEF of P6 |
| Scan chains | 1,000 flops at most | slice 8 chains, longest 577; spine 16, longest 985; all 80 chains shift on the routed top's netlist | floorplan check, scan shift check |
| Channels between slices | 12 um at most | 11.99 um widest (spine column), rows 11.88 um apart, on the routed top | floorplan check |
| Die | about 1.3 tall as wide, outline at RTL freeze | 318.17 x 413.64 um = 131,607 um2 (1.30); slice 97.74 x 74.25 um = 7,257 um2 | top-route-4, slice-outline |
| Coverage | 90% lines and branches | 99.3% lines, 98.5% branches | top-signoff-2 (coverage) |
| Cells | about 310,000 | 209,352 synthesized (8 x 17,288 + 71,048) | runs/sizing.rst |

## Status

RTL freeze: the RTL is frozen at commit f808e9e (rtl/ has not changed since). Later RTL changes need a reason from a report, a review or a failing test.
The outline that 62% slice utilization gives is 97.74 x 74.25 um for the slice (7,257 um2, runs/slice-outline.rst) and 318.17 x 413.64 um for the die (131,607 um2, runs/top-route-4.rst).

Closed: the full-size RTL (8 slices, 40 macros), its testbench (12 runs, all passing in the simulator and in sign-off's bench check at both levels), the Murphi models (`make model`), the four-state reset check, the slice taken to GDS and signed off (SIGNOFF PASS, every check, at both budget splits: runs/slice-signoff-2.rst and runs/slice-signoff-3.rst), the top's whole sign-off on the committed flow's layout (runs/top-signoff-2.rst: 28 checks pass in the first run, among them slack, clocks, drc, lvs, routing, mutants, gatesim and equiv; levels and ir are open, see below), flat timing of both levels in every mode and corner (`make flat_timing`), the slice budgets in all eight routed contexts (`make slice_budgets`), the top taken to GDS with the slices merged (the router's detailed routing ends with no violation), equivalence of the routed slice and the routed top against the RTL, the scan shift check through all 80 chains of the routed top, the proof that the scan inputs reach only scan flops' SI pins (`make scan_ports`, which their ten-cycle paths outside the shift rest on), the floorplan check on the routed top, the 4-slice build synthesized at RTL freeze (DR-10), and the top's mutation check (27 of 30 caught, runs/top-mutants-1.rst).

Open (signoff/pending lists each with its figure):
- Static IR drop at the top: counted with each slice at the 45.58 mW of its own run (the top's second whole run, which found the slice's run), the top drops 5.18% on VDD and 5.95% on VSS against 2.2%, and the sum with the slice's drop is 5.85% and 6.40% against 3%. The first run counted only the slices' Liberty power (413 mW against 48 mW in all) and read 1.161% and 0.979%. The analysis takes each slice's whole current at one M1 node on its spine-facing edge, where the worst drops sit, so that peak overstates the drop at the slice's M6 supply pins; but the top's own cells also read up to 2.23% (VDD) and 3.6% (VSS), and a diagnostic run of the layout tool's own solver with the same powers and feed points, the slices' current spread over their M6 stripes, reads 2.00% on VDD and 2.96% on VSS. At 3.1 W/mm2 the grid and the feed model need the next pass (runs/top-signoff-2.rst).
- The top's whole run (runs/top-signoff-2.rst) ends SIGNOFF FAIL on one check, levels: it began before the slice's whole run on the same GDS (runs/slice-signoff-3.rst, SIGNOFF PASS) and did not count it. Levels alone passes afterwards on the same checkout; a second whole run of the top was started for the verdict and is recorded there when it ends. A whole run of the top takes 3.7 hours here at 4 cores (its clocks audit 3.6 hours, DRC 2.7 hours for 269 of 1,344 windows).
- The slice's layout and timing views were built to the first budget split (476 ps each way, 750 ps on the scan ports, 0 for hold); sign-off holds the second, which the routed contexts measured (runs/slice-budgets-1.rst). The slice's flow mode takes the second split at its next layout build.
- The first routed top's setup miss was read as port registers clocked 83 ps early; that compared a late arrival with an early one (runs/top-route-6.rst). The miss came from the head's wires, and is closed by the ECO stage's threshold swap (flow/scripts/vt_swap.tcl) before the layout tool's repair.
- The sign-off command's mutant runs once failed to start a generated script ("Text file busy") under CI's load; CI now runs the function checks after the flow and gives such a start failure, and only that, one more whole run, which its log states.

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, takes the slice to GDS and runs sign-off's routing and slack checks on it, takes the top at full size through placement, clock tree, routing, the ECO stage and GDS, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, proves both levels' last netlists equal to the RTL, runs the scan shift check through every chain of the routed top, runs the scan-port proof, the flat timing of both levels and the slice budgets in the eight routed contexts, each with its bad-input twin, runs sign-off's routing and slack checks on the routed top, and runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels.
Other targets: `make tb` (every testbench run in the simulator), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice gds_slice views_slice signoff_slice` (the slice to GDS, its views and its whole sign-off), `make cts_top grt_top route_top eco_top gds_top signoff_top picture_top`, `make floorplan_check`, `make reset_check`, `make scan_shift`, `make scan_ports` (with `scan_ports_fault`), `make equiv_slice equiv_top`, `make flat_timing slice_budgets ir_sum` (each with a `_fault` twin that must fail), `make power_sources` (the IR analysis's feed points), and `make signoff`, which rebuilds both levels from the checkout, runs each level's whole sign-off and then the project's checks.

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
`build/` is a link to a folder outside the checkout and is never committed. A stage is redone when the content of one of its source files changes, not its date (checksum stamps under `build/content`).
