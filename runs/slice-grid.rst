Slice power grid pitch
======================

The stock ASAP7 grid puts M5 straps every 5.4 um.
Over a data macro (8.36 um wide) that leaves one or two strap pairs to feed all of its M4 supply bars.
A static analysis of the placed slice (``analyze_power_grid`` on VDD and VSS, fed at the M6 pins, TT Liberty power with default activity) read a worst drop of 0.96% of 0.7 V, above the slice's share of 0.8%.
The analysis took the macros' own Liberty power (26 mW for the five), twice the 13 mW that the requirements assume, so it is pessimistic.

Halving the M5 pitch to 2.7 um gave three to four strap pairs over each data macro.

=======================  ==========  ==========
Figure                   M5 5.4 um   M5 2.7 um
=======================  ==========  ==========
VDD worst drop           0.96%       0.55%
VSS worst drop           0.97%       0.60%
setup WNS, SS (ps)       57.7        55.6
global-route M5 usage    not run     26%
=======================  ==========  ==========

The 2.7 um figures are from the flow's own grid on the final placement (run slice-place-1).
A first trial, which rebuilt the grid on the 5.4 um placement, read 0.57% on VDD.

The drop figures are estimates on a placed design without a clock tree and with typical-only SRAM models.
Sign-off's own drop analysis, with the workload's activity, has not been run.
