# Maipure-VPK

Maipure-VPK is the visibility-buffer atomic combiner of a console GPU's memory pipeline.
It accepts a 16-lane vector of 64-bit atomic-min updates per cycle, combines lanes that address one pixel, applies the survivors in eight L1 slices (a 2-way tag macro, four 128x64 data macros, a combining queue and a write-back queue each) and writes lines back to L2 as masked atomic-min writes.
In-band configuration packets set the buffer window, start a flush or the memory test (MBIST), and read status.
The block is built on ASAP7 at 1.05 GHz (952 ps), with full scan and MBIST, as a top level `vpk_top` (the spine) and one hardened slice `vpk_slice` placed eight times.

![Routed slice](doc/vpk_slice_routed.png) ![Placed top](doc/vpk_top_placed.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the slice come from the whole sign-off run of the routed slice on commit 551a3a0 (runs/slice-signoff-1.rst); figures of the top from its placement on commit b661a80 (runs/top-place-2.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, SS | 952 ps | slice setup +31.6 ps, hold +13.6 ps at FF (signed-off timing, routed) | slice sign-off |
| Clock, SS, top | 952 ps | placed WNS -644.4 ps (not met) | top-place-2 |
| Throughput | 1,000 atomics per slice per kcycle | 1000 | bench test=workload |
| MBIST | 4,000 cycles or fewer | 1,949 | bench test=mbist |
| Slice utilization | 62% | 61.9% placed, 65.1% routed | slice-outline, slice sign-off |
| Slice static IR | 0.8% | 0.67% | slice sign-off |
| SLVT share | 32% at most | 0% | slice-place-1, top-place-2 |
| Scan chains | 1,000 flops at most | slice 8 chains, longest 577; spine 16, longest 985 | floorplan check |
| Channels between slices | 12 um at most | 11.99 um widest | floorplan check (placed top) |
| Die aspect | about 1.3 | 1.30 (298.2 x 387.7 um) | top-outline |
| Cells | about 310,000 | 207,730 synthesized | runs/sizing.rst |

## Status

Closed: the full-size RTL (8 slices, 40 macros), its testbench (12 runs, all passing in the simulator and in sign-off's bench check at both levels), the Murphi models (`make model`), the four-state reset check, the slice taken to GDS with every sign-off check passing but gatesim, and the top placed on its designed floorplan.

Open:
- The slice is not signed off: sign-off's gatesim fails the two injected-fault MBIST runs, because the macro model does not find its instance path in the flattened netlist (signoff/pending).
- The top misses its placed timing by 644 ps (row 0's write-back merge behind the take of the rows below), and has not been through clock tree, routing or sign-off.
- Top mutants: 25 of 30 caught before the last testbench case was added (signoff/pending); not rerun.
- Not run: eqcheck, flat timing of both levels, scan shift simulation of the netlists, the slice budgets in the eight contexts, the IR sum of both levels.

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL at 8 and 4 slices, runs the four-state reset check, synthesizes and places both levels at full size, runs the early sign-off on each placed level, holds the placed layouts to the floorplan and scan targets, and runs the sign-off command's lock, design, bench and mutant checks at both levels.
Other targets: `make tb` (every testbench run in the simulator), `make model` (the Murphi models, outside CI), `make synth_4slice` (the 4-slice build), `make route_slice gds_slice views_slice` (the slice to GDS and its views), `make floorplan_check`, `make reset_check`.

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys, the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.
`build/` is a link to a folder outside the checkout and is never committed.
