Slice supply pins at the M7 crossings
=====================================

Sign-off's ir check of the top read 4.19% on VDD and 3.93% on VSS in release 1.0, at the nodes where it enters each slice's current (runs/top-ir-2.rst).
The slice's abstract stated each supply rail as its 11 M6 straps across the whole slice width, and the solver took one node on each such shape, at the middle of the shape, which is the slice's middle x.
Each slice's 65.9 mA then left through the one or two M7 straps beside that point, where the slice draws it through the 12 pairs of M7 straps that cross each strap.

Fix
---

The slice's abstract now states its supply pins where the top's grid joins them (flow/vpk_slice/supply_pins.tcl, run after the abstract is written).
Each M6 strap is cut halfway between two M7 crossings of its own rail, at 4.806 um plus a multiple of 10.8 um from the slice's west edge, and the pieces shorter than one pitch at either end join their neighbours, which gives 11 pieces a strap and 121 a rail.
Each inner piece holds exactly one crossing of its rail in either column, since the mirrored left column meets the crossings of the other rail at the same offsets (Maipure-VPK plan, Layers).
The pieces cover the whole strap, so the metal, the grids of both levels and the M6 obstruction are unchanged.
A count of the DEF, on the routed top of 635ecef and again on the top rebuilt with the new pins, found an M6 to M7 via on every piece of every slice (132 VDD vias a slice, 132 VSS vias on the left column and 143 on the right, whose last crossing lands on the strap's end).

Sign-off's grid check passes on the new abstract (7 of 7 items), so the top's grid reaches every piece.
The integration notes (Hand-off views) state the pitch the pins assume: the M7 straps of each rail no more than 10.8 um apart.

Solver files
------------

The run is ``signoff run signoff/vpk_top.toml --only levels,ir`` on the top rebuilt with the new slice views (build of 0629626, flow inputs the same as the release commit), with the slice's whole run of the same GDS (SIGNOFF PASS, 46.1 mW) so that each slice counts at its own power.
Each slice now has one node on each of its 121 pin pieces, at the middle of the piece, and the solver enters the slice's current evenly across them.
The current file gives each piece node 0.544 mA on average (65.9 mA over 121 pieces), which it passes in both directions along the strap to the vias beside it:

.. code-block:: text

   VDD.current.csv   M6,152.6020,245.8290,M6,153.4410,245.8290,6.002e-04   piece node of slice 1 to the via 0.84 um west
                     M6,153.4410,245.8290,M6,163.4020,245.8290,1.276e-04   the same node to the via 9.96 um east

A twelfth node on each strap stands at the slice's middle x, where the voltage file names the slice; it carries only current passing along the strap.
The four lines below each rail count, for every slice, the nodes on M6 that have no via and the mean current of the piece nodes:

======================================  ==========================  ==========================
Solver's nodes for each slice           release 1.0                 slice pins at the crossings
======================================  ==========================  ==========================
injection nodes a rail                  11, all at the middle x     121, one a pin piece
current a node                          about 6 mA                  0.544 mA (mean)
M6 to M7 vias that take the current     1 or 2 a strap              all 12 or 13 a strap
======================================  ==========================  ==========================

Sign-off's reading
------------------

=======================================  ================================  ================================
ir, worst drop                           release 1.0                       slice pins at the crossings
=======================================  ================================  ================================
VDD, whole top                           4.19% (29.3 mV), at slice 1       0.90% (6.29 mV), ``load_slew49085``
VSS, whole top                           3.93% (27.5 mV), at slice 2       0.70% (4.90 mV), ``load_slew49826``
VDD, worst slice                         4.19%                             0.50% (3.52 mV), slice 6
VSS, worst slice                         3.93%                             0.49% (3.42 mV), slice 3
verdict                                  open under a 'tool:' row          PASS, 2 of 2 items
=======================================  ================================  ================================

.. code-block:: text

   VDD.log   Worstcase IR drop: 6.29e-03 V   Percentage drop  : 0.90 %
   VSS.log   Worstcase IR drop: 4.90e-03 V   Percentage drop  : 0.70 %
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  levels       1 of 1 items passed, 0 s

The worst instances are now the top's own cells in the spine column, within the top's 2.2% share.
The pending row for the top's ir was removed, and the release run (runs/release-1.1.rst) gives the whole-run figures with the project's IR check and the IR sum.

Not run in this record: LVS, DRC and the rest of the whole run, which the release run covers.
Two earlier trials of the same check ran with the slices at 0 W, because a run with ``--out`` outside the build folder finds no slice run for the levels check, and the power of a hardened block comes from that run; their figures are not used.
