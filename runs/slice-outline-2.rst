Reshaped slice: one row of macro pairs
======================================

The slice was 97.74 x 74.25 um, the height of two stacked data macros, which left a strip without logic beside each slice column of the top.
It is now wider and lower, with the four data macros in one row at the east edge as two facing pairs (words 0 and 1, words 2 and 3), each pair with its own datapath channel of about 11 um and its own update datapath (FR-1, runs/slice-update-split-1.rst).
The tag macro stands on the south edge just west of the row.
All figures below are from the make targets of this checkout, run on this machine at 8 threads.

Outline
-------

The outline is derived in rows of 0.27 um and sites of 0.054 um.
One macro row with its halo and a strip of about 19.5 um above it gives 209 rows (56.43 um).
At 128.682 um (2,383 sites) the split update datapath placed at 64.2%; the slice was widened to 132.192 um (2,448 sites), the widest that lets the top fit two slices and the spine column at 1.3 to 1 within its area goal (runs/top-outline-2.rst).

.. code-block:: text

   placed: cells 19839  cell_area_um2 3289.6  utilization_pct 62.5   (build/vpk_slice/placed_timing.txt)
   core 131.112 x 55.35 um = 7,257 um2, die 132.192 x 56.43 um = 7,460 um2 (goal 7,600)

Macro offsets
-------------

The first placements of the row left 410 to 503 violations after detailed routing, all along one macro's pin edge (M4 spacing, end-of-line and shorts against the macro's supply bars), and at each try a different macro's edge.
The violations followed the macro's x offset, not its place in the row: with a mirrored macro at a site count of 1,346 or 1,858 (both 2 modulo 8) or an unmirrored one at 1,704 (0 modulo 8) or off the site grid, the router failed along that edge; at 1,083, 1,859 (3 modulo 8), 1,344 (0), 1,703 (7), 1,645 (5) and 2,218 (2) it routed clean.
The placement script now puts a mirrored macro at a site count of 3 modulo 8 and an unmirrored one at 2 modulo 8, offsets seen to route clean, and detailed routing ends with no violation.

SRAM path slack
---------------

With the row and the split datapath, ``make sram_slack`` first read 27.3 ps into a data macro's write data at SS, against the 40 ps that the requirements ask for.
The path ran from a pair's kept result through the compare and select to the write data, and its last 153 ps was a hold buffer (``HB1xp67``, 262 ps slew) that the routed ECO had put in front of the pair's two macros' ``wdata_in``:

.. code-block:: text

   u_update.g_pair[1].kept_value[0][1]$_DFF_P_/QN        373.9 ps
   ... compare, select (16 cells) ...
   _20387_/Y (OA21x2_ASAP7_75t_L)                          992.2 ps
   hold3294/Y (HB1xp67_ASAP7_75t_R)                       1145.2 ps
   g_data[3].u_ram.u_macro/wdata_in[52]                   1145.9 ps arrival
   slack                                                    27.3 ps

The flow's repairs worked to 10 ps of setup margin and never saw the 40 ps.
The slice's own constraints now give the macros' clock pins 40 ps more setup uncertainty in the layout's mode (``flow``), so the repairs and the ECO work to the requirement on those paths alone; sign-off's modes leave it out.
After the change the check read, on the build before the budget change below (the final build's figures follow under Budgets):

.. code-block:: text

   macro                      role  mode    inputs_ps  read_data_ps     tied unloaded
   g_data[0].u_ram.u_macro    data  func         76.1         612.1       64        0
   g_data[1].u_ram.u_macro    data  func         76.3         604.9       64        0
   g_data[2].u_ram.u_macro    data  func         66.6         598.0       64        0
   g_data[3].u_ram.u_macro    data  func         64.9         597.6       64        0
   u_tag_ram.u_macro          tag   func        289.4         156.3        0        0
   g_data[0].u_ram.u_macro    data  mbist       336.0         612.1       64        0
   g_data[1].u_ram.u_macro    data  mbist       335.0         604.9       64        0
   g_data[2].u_ram.u_macro    data  mbist       177.8         598.0       64        0
   g_data[3].u_ram.u_macro    data  mbist       177.6         597.6       64        0
   u_tag_ram.u_macro          tag   mbist       436.6         156.3        0        0
   SRAM SLACK PASS

``make sram_slack_fault`` (the period cut to 852 ps, and the SPEF missing) failed as it must.

Budgets, ECO and scan ports
---------------------------

The layout is now built to one split in every mode, the layout's own included.
It was first the split that sign-off held before (520 ps before inputs, 580 ps after outputs, outputs held 32 ps); the eight routed contexts of the reshaped top then took up to 600.0 ps before an input (``in_value`` of slice 1), 540.7 ps after an output (``wb_valid`` of slice 6), and asked the outputs to hold 44.7 ps (``wb_addr`` of slice 0), so ``make slice_budgets`` failed.
The split is now 640 ps before inputs, 580 ps after outputs, outputs held 52 ps, taken from those contexts (runs/top-outline-2.rst gives the check on the rebuilt top).
At 282 ps inside, the slice's inputs keep their paths (160 ps of slack at 402 ps inside, on the earlier build), but ``scan_en``, whose buffer tree reaches 4,900 scan flops and the clock gates' enables, missed by 57 ps in the layout's own mode; it is held in the mission and memory-test modes and times at 10 ns in the shift, so the layout's own mode gives it 300 ps outside.

Sign-off's first whole run of the reshaped slice missed hold at FF by 3.7 ps on two scan inputs, which the repair after the clock tree had judged on estimated wires.
The slice now has an ECO stage on its routed database, as the top has (``make eco_slice``, before the stream-out).
Its hold margin of 5 ps then put two hold buffers in front of a chain's first port register, which is clocked about 44 ps ahead of the mean clock arrival, and the scan input missed setup by 0.6 ps within the 172 ps that the scan ports kept inside.
The scan ports keep 300 ps inside in every mode (622 ps outside in the layout's mode, 9,670 ps in shift, 9,190 ps under the ten-cycle multicycle), far above the 1,239.5 ps that the first routed top took outside at the shift's 10 ns.
The scan outputs are held 15 ps in the layout's mode too, as in sign-off's modes.

.. code-block:: text

   eco before: worst slack max 27.6, worst slack min 8.8, tns max 0.0
   eco after: worst slack max 27.4, worst slack min 9.0, tns max 0.0

The SRAM path check on this build:

.. code-block:: text

   macro                      role  mode    inputs_ps  read_data_ps     tied unloaded
   g_data[0].u_ram.u_macro    data  func         69.7         587.5       64        0
   g_data[1].u_ram.u_macro    data  func         67.4         584.6       64        0
   g_data[2].u_ram.u_macro    data  func         76.8         586.7       64        0
   g_data[3].u_ram.u_macro    data  func         74.9         582.8       64        0
   u_tag_ram.u_macro          tag   func        283.1         171.9        0        0
   g_data[0].u_ram.u_macro    data  mbist       329.3         587.5       64        0
   g_data[1].u_ram.u_macro    data  mbist       329.0         584.6       64        0
   g_data[2].u_ram.u_macro    data  mbist       266.3         586.7       64        0
   g_data[3].u_ram.u_macro    data  mbist       263.9         582.8       64        0
   u_tag_ram.u_macro          tag   mbist       416.4         171.9        0        0
   SRAM SLACK PASS

Sign-off
--------

Sign-off's whole run of the slice (``signoff run signoff/vpk_slice.toml --record``, on the build of this checkout) ends SIGNOFF PASS, 28 checks passed:

.. code-block:: text

   slack   setup/func/SS  +57.31 ps  u_lookup.read_index[5] to u_lookup.lru_way[7]   (worst of all modes +53.1 ps)
           hold/func/FF   +8.24 ps   in_index[12] to port_index[12]
   clocks  port_skew/func/SS 6.4 ps (at most 47.6), 0 of 399 port registers over; slew 36.6 ps at TT
           mean clock arrival (insertion) 272.1 ps SS, 184.8 ps TT, 136.9 ps FF
   ir      drop/VDD 0.666% at u_tag_ram, drop/VSS 0.473% (at most 0.8%)
   goals   die_area_um2 7459.6 (at most 7600)
   mutants 29 of 30 (96.7%), control 18 of 20 (90%)
   power   46.1 mW at the workload (39.2 mW of it in the macros)

==========================  =====================  =======================
Figure                      97.74 x 74.25 um       132.192 x 56.43 um
==========================  =====================  =======================
die                         7,257 um2              7,460 um2
placed utilization          61.9%                  62.5%
synthesized cells           17,288                 18,130 (update split by pair)
setup, SS                   +4.1 ps                +53.1 ps
hold, FF                    +1.6 ps                +8.2 ps
SRAM input slack, func      +60.0 ps               +67.4 ps
static IR, VDD / VSS        0.67% / 0.45%          0.666% / 0.473%
power                       45.58 mW               46.1 mW
==========================  =====================  =======================

The figures of the first outline are those of runs/slice-signoff-2.rst, runs/slice-signoff-4 (runs.csv) and runs/slice-sram-1.rst.

Not run here: the slice in the top's eight contexts, which runs/top-outline-2.rst gives.
