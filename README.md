# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed top, the eight slices as abstracts](doc/vpk_top_routed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the slice come from its whole sign-off run on the RTL of commit 0e1894c (runs/slice-signoff-2.rst, SIGNOFF PASS).
Figures of the top come from its first routed layout (flow of commit 421521e, the same in CI on commit 7c7f698): its whole sign-off run (runs/top-signoff-1.rst), the project's checks on it, and the ECO stage that followed (runs/top-route-5.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, SS, slice | 952 ps | setup +4.1 ps, hold +1.6 ps at FF (sign-off, routed, extracted) | slice-signoff-2 |
| Clock, SS, top | 952 ps | missed: setup -97.1 ps at SS (413 of 32,384 ends), hold -6.9 ps at FF (sign-off, first routed top); after the ECO stage setup -97.4 ps, hold +3.0 ps (sign-off's slack check in CI, commit 27239ec) | top-signoff-1, CI |
| Flat timing, both levels | met in every mode | missed: setup -106.6 ps (func, SS), hold -7.6 ps (FF); across the slice boundary +14.7 ps and +3.9 ps | flat check on the first routed top |
| Slice port budgets, eight contexts | one set that holds | missed: inputs up to 161.6 ps over their 476 ps, wb_valid 70.8 ps over, output hold 24.8 ps short | slice budgets check on the first routed top |
| Throughput | 1,000 atomics per slice per kcycle | 1000 | bench test=workload |
| MBIST | 4,000 cycles or fewer | 1,949 (RTL and both slice netlists) | bench test=mbist, slice gatesim |
| Slice utilization | 62% | 61.9% placed | slice-outline |
| Slice static IR | 0.8% | 0.67% VDD, 0.45% VSS | slice-signoff-2 |
| Top static IR and sum | 2.2%, 3% together | missed: 16.6% VDD, 17.3% VSS in the spine column, so the sum fails too | top-signoff-1 |
| SLVT share | 32% at most | slice 0%, top 7.8% of 95,612 cells | slice-signoff-2, floorplan check on the routed top |
| Scan chains | 1,000 flops at most | slice 8 chains, longest 577; spine 16, longest 985; all 80 chains shift on the routed top's netlist | floorplan check, scan shift check |
| Channels between slices | 12 um at most | 11.99 um widest (spine column), rows 11.88 um apart, on the routed top | floorplan check |
| Die | about 1.3 tall as wide, outline at RTL freeze | 318.17 x 413.64 um = 131,607 um2 (1.30); slice 97.74 x 74.25 um = 7,257 um2 | top-route-4, slice-outline |
| Coverage | 90% lines and branches | 99.3% lines, 98.5% branches | sign-off coverage, top |
| Cells | about 310,000 | 209,352 synthesized (8 x 17,288 + 71,048) | runs/sizing.rst |

## Status

RTL freeze: the RTL is frozen at commit f808e9e (rtl/ has not changed since). Later RTL changes need a reason from a report, a review or a failing test.
The outline that 62% slice utilization gives is 97.74 x 74.25 um for the slice (7,257 um2, runs/slice-outline.rst) and 318.17 x 413.64 um for the die (131,607 um2, runs/top-route-4.rst).

Closed: the full-size RTL (8 slices, 40 macros), its testbench (12 runs, all passing in the simulator and in sign-off's bench check at both levels), the Murphi models (`make model`), the four-state reset check, the slice taken to GDS and signed off (SIGNOFF PASS, every check), the top taken to GDS with the slices merged (the router's detailed routing ends with no violation), equivalence of the routed slice and the routed top against the RTL, the scan shift check through all 80 chains of the routed top, the floorplan check on the routed top, the 4-slice build synthesized at RTL freeze (DR-10), and the top's mutation check (27 of 30 caught, runs/top-mutants-1.rst).

Open (signoff/pending and checks/ci_pending list each with its figure):
- The top's first whole sign-off (runs/top-signoff-1.rst) had, when this was written, 19 checks passed (routing with no violation, LVS by tracing, electrical limits, equivalence, gate-level simulation, power and more), 3 not applicable, and two failed: slack (setup -97.1 ps at SS, hold -6.9 ps at FF) and static IR drop (16.6% and 17.3% against 2.2%, in the spine column, whose grid has no M6 or M7 strap beside the slices). Its DRC (77 of 269 windows done), mutants, clocks and the remaining checks had not finished, so the top has no verdict yet. After the ECO stage, sign-off's slack check in CI reads hold +3.0 ps and setup -97.4 ps.
- The top misses setup by about 100 ps at SS on its routed wires, where the flow's estimate after the clock tree had +12.7 ps. The worst ends are request inputs: the accept stage's port registers get their clock about 83 ps before the reference register at the mean arrival, and hold repair's delay cells on those inputs then cost setup; the head's paths from the accept stage into the compare stage come next (runs/top-signoff-1.rst, runs/top-route-5.rst). The tree must bring the port registers to the mean (DR-12). The ECO stage mends hold but not setup. A trial with a taller head band and larger repair margins moved the worst slack by 2 ps.
- The top's static IR drop is 16.6% (VDD) and 17.3% (VSS) against 2.2%, in the spine column: the grid keeps M7 off the column and the slices' inner 30 um, and M6 off the column beside the slices, so the column's registers draw their current along M5 to the gaps. The grid needs straps over the column.
- The slice port budgets do not hold in the routed contexts (inputs from the transport registers use up to 637.6 ps of the 476 ps outside budget), so the budgets or the transport registers' place must change.
- The flat timing check counts the slices' registers into the mean clock arrival that the top's port budgets use (a decision that the check still needs); its hold figure on the input ports follows from it.
- The sign-off command's mutant runs once failed to start a generated script ("Text file busy") under CI's load; CI now runs the function checks after the flow and gives such a start failure, and only that, one more whole run, which its log states.

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, takes the slice to GDS and runs sign-off's routing and slack checks on it, takes the top at full size through placement, clock tree, routing, the ECO stage and GDS, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, proves both levels' last netlists equal to the RTL, runs the scan shift check through every chain of the routed top, runs sign-off's routing and slack checks on the routed top (a listed miss in checks/ci_pending while setup misses), and runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels.
Other targets: `make tb` (every testbench run in the simulator), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice gds_slice views_slice signoff_slice` (the slice to GDS, its views and its whole sign-off), `make cts_top grt_top route_top eco_top gds_top signoff_top picture_top`, `make floorplan_check`, `make reset_check`, `make scan_shift`, `make equiv_slice equiv_top`, `make flat_timing slice_budgets ir_sum` (each with a `_fault` twin that must fail), `make power_sources` (the IR analysis's feed points).

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
`build/` is a link to a folder outside the checkout and is never committed.
