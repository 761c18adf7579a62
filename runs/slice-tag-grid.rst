Slice supply drop at the tag SRAM
=================================

Sign-off's static drop analysis feeds the slice over its 14 M6 supply pins and adds the locked SRAM power (3 mW a data macro, 1 mW for the tag macro).
The first routed slice read 0.85% on VDD and 0.88% on VSS, against the slice's share of 0.8%, both at the middle of the tag macro.
The average drop was 0.15 mV, and the largest current in one resistor (1.28 mA) was almost the tag macro's whole current.
That current leaves the macro along its 0.096 um M4 bars to the nearest core M5 strap, up to 1.4 um away at the 2.7 um pitch.

The tag macro now has a macro grid of its own with M5 straps at 0.9 um, connected to its M4 bars and to the core's M6 straps.
The data macros keep the core straps.
The grid builder drops six M2 to M5 via stacks on VSS where the core straps end at the tag grid's halo (PDN-0195), and the grid check still passes.

=================  ==============  ==============
Figure             core M5 only    tag M5 at 0.9
=================  ==============  ==============
VDD worst drop     0.85%           0.67%
VSS worst drop     0.88%           0.45%
slice power (mW)   45.6            45.6
=================  ==============  ==============

Power comes from the top testbench's workload, with typical-only SRAM models and the SRAM power that the limits state, so both figures are estimates.
