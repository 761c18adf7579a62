# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed top, the eight slices as abstracts](doc/vpk_top_routed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the slice come from its whole sign-off run on the RTL of commit 0e1894c (runs/slice-signoff-2.rst, SIGNOFF PASS).
Figures of the top come from its placement and clock tree on commit 6bffa42 with the floorplan settings committed after it (runs/top-route-1.rst, runs/top-route-2.rst); the top is not routed.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, SS, slice | 952 ps | setup +4.1 ps, hold +1.6 ps at FF (sign-off, routed, extracted) | slice-signoff-2 |
| Clock, SS, top | 952 ps | placed +38.4 ps; after the clock tree +4.3 ps, hold +0.3 ps (flow's estimate, not signed off) | top-grt-7 |
| Throughput | 1,000 atomics per slice per kcycle | 1000 | bench test=workload |
| MBIST | 4,000 cycles or fewer | 1,949 (RTL and both slice netlists) | bench test=mbist, slice gatesim |
| Slice utilization | 62% | 61.9% placed | slice-outline |
| Slice static IR | 0.8% | 0.67% VDD, 0.45% VSS | slice-signoff-2 |
| Top static IR and sum | 2.2%, 3% together | not measured (top not routed) | |
| SLVT share | 32% at most | slice 0%, top 8.0% to 10.0% | slice-signoff-2, top-grt-7, floorplan check |
| Scan chains | 1,000 flops at most | slice 8 chains, longest 577; spine 16, longest 985; 80 chains shift on the placed netlists | floorplan check, scan shift check |
| Channels between slices | 12 um at most | 11.99 um widest (spine column), rows 11.88 um apart | floorplan check |
| Die aspect | about 1.3 | 1.30 (311.96 x 405.54 um) | top-route-2 |
| Coverage | 90% lines and branches | 99.3% lines, 98.5% branches | sign-off coverage, top |
| Cells | about 310,000 | 207,730 synthesized | runs/sizing.rst |

## Status

Closed: the full-size RTL (8 slices, 40 macros), its testbench (12 runs, all passing in the simulator and in sign-off's bench check at both levels), the Murphi models (`make model`), the four-state reset check, the slice taken to GDS and signed off (SIGNOFF PASS, every check), equivalence of the routed slice and the synthesized top against the RTL, the top placed and its clock tree built with setup and hold met on the flow's estimate, the scan shift check through all 80 chains of the placed top, and the top's mutation check (27 of 30 caught, runs/top-mutants-1.rst).

Open (signoff/pending and checks/ci_pending list each with its figure):
- The top does not route: global routing overflows along the spine column, 18% of the die over capacity in the last run (runs/top-route-2.rst). The top has no detailed route, GDS or whole sign-off, so its IR drop, the IR sum, flat timing and the slice budgets on the routed top are not measured.
- Flat timing and the slice budgets on the top's clock-tree database with estimated wires miss by up to 11.5 ps of hold and 29.6 ps of output hold budget (signoff/pending).
- RTL freeze is not declared, and the outline is not stated as a goal.

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, takes the slice to GDS and runs sign-off's routing and slack checks on it, synthesizes, places and builds the clock tree of the top at full size, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, proves both levels' last netlists equal to the RTL, and runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels. The top's routing, GDS, scan shift check and routed sign-off checks run too, and stand as listed misses in checks/ci_pending until the top routes.
Other targets: `make tb` (every testbench run in the simulator), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice gds_slice views_slice signoff_slice` (the slice to GDS, its views and its whole sign-off), `make cts_top grt_top route_top gds_top signoff_top`, `make floorplan_check`, `make reset_check`, `make scan_shift`, `make equiv_slice equiv_top`, `make flat_timing slice_budgets ir_sum` (each with a `_fault` twin that must fail), `make power_sources` (the IR analysis's feed points).

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
`build/` is a link to a folder outside the checkout and is never committed.
