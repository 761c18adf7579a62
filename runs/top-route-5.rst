The top routed, and its timing on extracted wires
=================================================

With the 68 um head band and the buffer move of runs/top-route-4.rst (commit 421521e, top-grt-17), ``make route_top`` took the top through global and detailed routing in 11 minutes at 8 threads.
The detailed router's violations fell 26,152, 16,611, 14,496, 10,806, 12,568, 1,179, 26 and 0 over its first eight passes (top-drt-3); ``make gds_top`` then wrote the GDS with the eight slices merged, in 1.5 minutes.
The same steps in a clean clone under CI gave the same result (route_top 712 s, gds_top 97 s), and the top's final netlist is proved equal to the RTL there (equiv_top).

Timing on the routed top
------------------------

The flow's final report (extracted parasitics, both corners) and the project's flat timing check (``make flat_timing``: both levels' netlists, each slice instance's SPEF by path) agree:

.. code-block:: text

   func  slow setup wns_ps   -106.6 tns_ps   -12614.1 boundary_wns_ps     14.7 worst u_compare.stage_later_smaller[35]$_DFF_P_/D
   func  fast hold  wns_ps     -7.6 tns_ps     -132.9 boundary_wns_ps      3.9 worst u_accept.port_entry[1149]$_DFF_P_/D
   shift slow setup wns_ps   8941.4 tns_ps        0.0 boundary_wns_ps   9062.7 worst u_compare.stage_later_smaller[35]$_DFF_P_/D

After the tree the flow's estimate had +12.7 ps of setup and +6.8 ps of hold.
The worst paths run from the accept stage's registers under the north edge into the compare stage's later-smaller registers, through the head's densest part: on the worst path the launch clock arrives at 575.5 ps and the capture clock at 506.3 ps (44.2 ps of it given back as reconvergence credit), and its wires after routing are longer than the placement's estimate.
Paths across the slice boundary keep their margin (+14.7 ps setup, +3.9 ps hold).

Repair on the global route
--------------------------

A first try repaired setup and hold on the global route's parasitics in a hook after global routing (top-grt-18).
The estimate there read -151.1 ps of setup and -46.9 ps of hold; the setup repair was taken back by the repair itself (it ended worse than it began), the hold repair inserted 8,524 buffers, and the estimate then read -281.4 ps and -106.3 ps.
That hook was dropped.

ECO stage
---------

In its place an ECO stage works on the routed database (``make eco_top``, tools/eco_routed.tcl): the fillers are taken out, setup and hold are repaired on extracted parasitics with the layout tool's repair of routed designs, which routes the changed nets again and takes back rounds that do not gain, and the fillers are laid again.
The finish step then reads the ECO's database.

The ECO stage on the first routed top (top-eco-1) measured -106.3 ps of setup, -5.7 ps of hold and 12,544 pins at or over a slew or load limit on its own extraction.
It kept two rounds: hold rose to +0.5 ps, setup stayed at -106.2 ps (TNS -15.3 ns); each later round that repaired the limits or setup either did not route (its cells went back) or lost more than it won, and was undone.

A trial with a 76 um head band and repairs that aim at 40 ps of setup slack after placement and after the tree (top-drt-4, top-eco-2) placed with +86.7 ps, but came out of the tree at +0.7 ps, routed clean in eight passes, and after its ECO stage stood at -104.4 ps of setup (TNS -6.6 ns) and +4.9 ps of hold.
The worst slack did not move, so the 68 um head band and the 10 ps margin stay, and the trial is recorded only here.
