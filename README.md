# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed top, the eight slices as abstracts](doc/vpk_top_routed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the slice come from its whole sign-off runs on the layout built at commit 0e1894c (runs/slice-signoff-2.rst, SIGNOFF PASS) and, at the second budget split, on the checkout of commit e24481d (runs/slice-signoff-3.rst, SIGNOFF PASS).
Figures of the top come from the routed layout of the committed flow (trial P6 in runs/top-route-6.rst: flow of commit 0e86e96, built by the same make targets as CI, which rebuilt it identically at commit ae3a868), with the top's whole sign-off run on it (runs/top-signoff-2.rst, checkout of commit 5ea054f), a later whole run on the same layout rebuilt on a new machine that counted each slice at its own run's power (runs/top-signoff-4.rst, checkout of commit e8cd39c, SIGNOFF OPEN: 28 checks pass, ir open), and the project's checks on it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, SS, slice | 952 ps | setup +4.1 ps, hold +1.6 ps at FF (sign-off, routed, extracted) | slice-signoff-2 |
| Clock, SS, top | 952 ps | setup +4.07 ps at SS, hold +0.66 ps at FF, every mode, none missing (sign-off's whole run, routed, extracted); port registers within 25.0 ps of the mean clock arrival (window 47.6 ps), clock slew 42.9 ps at TT | top-signoff-2 on P6 |
| Flat timing, both levels | met in every mode | setup +4.9 ps (SS), hold +1.5 ps (FF) in every mode, port delays from the top registers' mean as in the top's sign-off; across the slice boundary +162.8 ps and +4.2 ps | top-flat-2 on P6 (runs/slice-budgets-1.rst) |
| Slice port budgets, eight contexts | one set that holds | holds at the split that sign-off takes (520 ps in, 580 ps out, outputs held 32 ps, scan ports 172 ps inside): worst margin 2.0 ps (wb_data output hold); the first split, to which the layout was built, missed | slice-budgets-1 on P6 |
| SRAM paths, slice | 40 ps setup slack on every functional SRAM input and read-data path, collars in | met at SS in func and mbist (`make sram_slack`, routed, extracted): worst +60.0 ps into a data macro's write data in func (the edge-11 loop), +300.8 ps in mbist, read data +235.2 ps (tag macro) | slice-sram-1 on the slice of slice-signoff-4 |
| Throughput | 1,000 atomics per slice per kcycle | 1000 | bench test=workload |
| MBIST | 4,000 cycles or fewer | 1,949 (RTL and both slice netlists) | bench test=mbist, slice gatesim |
| Slice utilization | 62% | 61.9% placed | slice-outline |
| Slice static IR | 0.8% | 0.67% VDD, 0.45% VSS | slice-signoff-3 |
| Top static IR and sum | 2.2%, 3% together | missed. Sign-off's ir check takes each slice's whole current at one node and reads 5.18% VDD and 5.95% VSS there (a tool limit, see Open); the project's own check with the slices' current at their pins (`make ir_top`) reads 1.940% VDD (passes) and 2.945% VSS (misses); sum with the slice's drop 2.61% VDD, 3.40% VSS (misses) | top-signoff-2, runs/top-grid-1.rst, slice-signoff-3 |
| SLVT share | 32% at most | slice 0%, top 12.2% of 103,679 cells after the ECO stage's threshold swap | slice-signoff-2, final DEF of P6 |
| Scan chains | 1,000 flops at most | slice 8 chains, longest 577; spine 16, longest 985; all 80 chains shift on the routed top's netlist | floorplan check, scan shift check |
| Channels between slices | 12 um at most | 11.99 um widest (spine column), rows 11.88 um apart, on the routed top | floorplan check |
| Die | about 1.3 tall as wide, outline at RTL freeze | 318.17 x 413.64 um = 131,607 um2 (1.30); slice 97.74 x 74.25 um = 7,257 um2 | top-route-4, slice-outline |
| Coverage | 90% lines and branches | 99.3% lines, 98.5% branches | top-signoff-2 (coverage) |
| Cells | about 310,000 | 209,352 synthesized (8 x 17,288 + 71,048) | runs/sizing.rst |

## Status

RTL freeze: the RTL is frozen at commit f808e9e (rtl/ has not changed since). Later RTL changes need a reason from a report, a review or a failing test.
The outline that 62% slice utilization gives is 97.74 x 74.25 um for the slice (7,257 um2, runs/slice-outline.rst) and 318.17 x 413.64 um for the die (131,607 um2, runs/top-route-4.rst).

Closed: the full-size RTL (8 slices, 40 macros), its testbench (12 runs, all passing in the simulator and in sign-off's bench check at both levels), the Murphi models (`make model`), the four-state reset check, the slice taken to GDS and signed off (SIGNOFF PASS, every check, at both budget splits: runs/slice-signoff-2.rst and runs/slice-signoff-3.rst), the top's whole sign-off on the committed flow's layout (runs/top-signoff-2.rst: 28 checks pass in the first run, among them slack, clocks, drc, lvs, routing, mutants, gatesim and equiv; ir is open, see below, and levels failed there on run order alone), flat timing of both levels in every mode and corner (`make flat_timing`), the slice budgets in all eight routed contexts (`make slice_budgets`), the 40 ps setup slack of the routed slice's SRAM paths (`make sram_slack`), the top taken to GDS with the slices merged (the router's detailed routing ends with no violation), equivalence of the routed slice and the routed top against the RTL, the scan shift check through all 80 chains of the routed top, the proof that the scan inputs reach only scan flops' SI pins (`make scan_ports`, which their ten-cycle paths outside the shift rest on), the floorplan check on the routed top, the 4-slice build synthesized at RTL freeze (DR-10), and the top's mutation check (27 of 30 caught, runs/top-mutants-1.rst).

Open (signoff/pending lists each with its figure):
- Static IR drop at the top (pending row with a 'tool:' reason): sign-off's ir check takes each hardened slice's whole current (65 mA) at one M1 node at the middle of its spine-facing edge, though the slice draws it through 14 M6 stripes across its width, so its worst figures (5.18% VDD, 5.95% VSS on the committed layout, at those eight nodes) are not the drop at the slice's pins. The project's own check stands in (`make ir_top`, checks/ir_top.py: the layout tool's static solver with sign-off's cell powers, each slice at its own run's power, the same feed points and the kit's resistances): on the committed layout it reads 1.940% on VDD and 2.945% on VSS (20.6 mV at the spine column's south edge, beyond the last row of VSS bump sites), and the IR sum 2.61% and 3.40%, so the top's VSS drop and the IR sum stay open. A grid with M8 and M9 at 5.4 um a pair read 0.878% and 1.466% in that check (3.32% and 3.39% in sign-off's, all at the slices' nodes), but changed the signal routing and opened hold, setup, flat timing and a slice budget on a layout that had met them; it goes with the next pass (runs/top-grid-1.rst).
- The top's whole run with each slice at its own run's power (runs/top-signoff-4.rst, the committed layout rebuilt on a new machine) ends SIGNOFF OPEN: 28 checks pass, levels among them, and ir is open under its 'tool:' row; so the top is not signed off. A whole run of the top takes 2.2 hours at 8 cores here.
- The slice's layout and timing views were built to the first budget split (476 ps each way, 750 ps on the scan ports, 0 for hold); sign-off holds the second, which the routed contexts measured (runs/slice-budgets-1.rst). The slice's flow mode takes the second split at its next layout build.
- The first routed top's setup miss was read as port registers clocked 83 ps early; that compared a late arrival with an early one (runs/top-route-6.rst). The miss came from the head's wires, and is closed by the ECO stage's threshold swap (flow/scripts/vt_swap.tcl) before the layout tool's repair.
- The sign-off command's mutant runs once failed to start a generated script ("Text file busy") under CI's load; CI now runs the function checks after the flow and gives such a start failure, and only that, one more whole run, which its log states.

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, takes the slice to GDS and runs sign-off's routing and slack checks on it and the project's SRAM path slack check with its bad-input twin, takes the top at full size through placement, clock tree, routing, the ECO stage and GDS, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, proves both levels' last netlists equal to the RTL, runs the scan shift check through every chain of the routed top, runs the scan-port proof, the flat timing of both levels and the slice budgets in the eight routed contexts, each with its bad-input twin, runs sign-off's routing and slack checks on the routed top, and runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels.
Other targets: `make tb` (every testbench run in the simulator), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice gds_slice views_slice signoff_slice` (the slice to GDS, its views and its whole sign-off), `make cts_top grt_top route_top eco_top gds_top signoff_top picture_top`, `make floorplan_check`, `make reset_check`, `make scan_shift`, `make scan_ports` (with `scan_ports_fault`), `make equiv_slice equiv_top`, `make flat_timing slice_budgets sram_slack ir_top ir_sum` (each with a `_fault` twin that must fail; `ir_top` reads the power of the top's whole sign-off run and the slice's), `make power_sources` (the IR analysis's feed points), and `make signoff`, which rebuilds both levels from the checkout, runs each level's whole sign-off and then the project's checks.

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
`build/` is a link to a folder outside the checkout and is never committed. A stage is redone when the content of one of its source files changes, not its date (checksum stamps under `build/content`).
