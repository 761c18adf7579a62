Slice synthesis wire figures
============================

Synthesis estimates wires and the clock tree before placement.
Its default figures are fitted to the router's own placer, and a set of longer-wire figures (``wires 1.5``, ``wire_lag 0.7``, ``latency_buffers 2.6``, ``latency_growth 0.3``) is meant for OpenROAD's placer.
The flow runs on the router, so the default figures were tried on the same RTL (commit 602b7ab), outline and grid.

========================  ================  ==================
Figure                    default figures   longer-wire figures
========================  ================  ==================
synthesis estimate        met, 9 ps spare   missed by 18 ps
synthesized cells         17,318            17,288
placed cell area (um2)    3,134.5           3,127.9
setup WNS, SS (ps)        40.8              55.6
hold WNS, FF (ps)         -3.0              0.3
========================  ================  ==================

The longer-wire figures gave 15 ps more setup slack after placement at the same area, so they stay.
The estimate's latest path with these figures ends at an ``mbist_fail`` output, where synthesis counts the clock tree's depth against the output budget.
Placement times ports from the registers' clock, as sign-off does from their mean arrival, and meets them.
