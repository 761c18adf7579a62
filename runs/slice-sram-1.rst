SRAM path slack of the routed slice
===================================

The project's SRAM slack check (``make sram_slack``, commit 8461b9a) was run on the routed slice of the
committed flow, built on this machine from a clean folder (the build that slice-signoff-4 signed off and
top-signoff-4 took its slices from). The check read that build's final slice database and a SPEF extracted
from it by the flat timing's rule (the layout tool's extraction with the kit's rules), with the SS libraries
and the slice's own constraints of each mode, and ran in about 2 s a mode at 4 threads.

Figures
-------

Worst setup slack of the paths that end at each macro's input pins (clocks left out) and of the paths that
start at its read-data pins:

.. code-block:: text

   macro                      role  mode    inputs_ps  read_data_ps     tied unloaded
   g_data[0].u_ram.u_macro    data  func         67.3         603.7       64        0
   g_data[1].u_ram.u_macro    data  func         66.9         601.4       64        0
   g_data[2].u_ram.u_macro    data  func         60.0         597.6       64        0
   g_data[3].u_ram.u_macro    data  func         61.9         601.9       64        0
   u_tag_ram.u_macro          tag   func        290.4         235.2        0        0
   g_data[0].u_ram.u_macro    data  mbist       308.2         603.7       64        0
   g_data[1].u_ram.u_macro    data  mbist       318.5         601.4       64        0
   g_data[2].u_ram.u_macro    data  mbist       312.0         597.6       64        0
   g_data[3].u_ram.u_macro    data  mbist       300.8         601.9       64        0
   u_tag_ram.u_macro          tag   mbist       432.6         235.2        0        0
   SRAM SLACK PASS

Every path holds the 40 ps. The closest is the edge-11 loop of Maipure-VPK plan (Hazards and stalls) into a data
macro's write data in mission mode, 20.0 ps above the limit:

.. code-block:: text

   u_update.read_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     375.4 ps
   ... 64-bit compare and select, 22 cells ...
   g_data[2].u_ram.u_macro/wdata_in[7] (fakeregfile_128x64) 1073.2 ps arrival
   library setup time                                          -50.0 ps
   data required time                                         1133.2 ps
   slack                                                        60.0 ps

In memory test mode the collars drive the macros and the input paths keep 300.8 ps or more. The read-data
figures are the same in both modes, because the read data reaches the update pipeline's registers in
either. The 64 tied pins of each data macro are its write mask, held high by tie cells.

Fault
-----

``make sram_slack_fault`` cut the slice's period from 952 to 852 ps in a copy of the constraints. Every data
macro failed its inputs in mission mode, and the run with the slice's SPEF missing failed in both modes:

.. code-block:: text

   macro           mode   inputs_ps as built   inputs_ps at 852 ps
   g_data[0]       func        67.3                 -32.7
   g_data[1]       func        66.9                 -33.1
   g_data[2]       func        60.0                 -40.0
   g_data[3]       func        61.9                 -38.1
   u_tag_ram       func       290.4                 190.4

   FAIL func: 0 macros measured, 5 expected
   FAIL mbist: 0 macros measured, 5 expected

By hand, the check also failed on a false path to the tag macro's ``we_in`` (one pin without a timed path),
on the top's SPEF in place of the slice's (21,428 loaded drivers without parasitics), and on a count of two
tag macros where the slice has one.

Not checked
-----------

Only setup at SS was measured. Hold, the TT and FF corners and the shift mode are left to the slice's
sign-off and the flat timing. The two targets were not yet run in CI or in a clean build folder, and the
slice's next layout will change these figures.
