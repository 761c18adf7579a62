Top outline from the slice abstract
===================================

The plan sized the top for slices of about 135 x 74 um, which gave a die of about 285 x 371 um.
The placed slice came out at 97.74 x 74.25 um, so two slice columns and the 12 um spine column are only 207.5 um wide, while four slice rows with their gaps and the foot band already take 328 um of height.
With the head band on top, no die that is just as wide as the slice array comes near the required aspect ratio of 1.3 (it would be about 1.9).

The outline is therefore computed from the slice LEF, the band heights and the aspect ratio (``flow/vpk_top/outline.tcl``).
The height follows from the rows, and the width from the height divided by 1.3.
The slice array stands in the middle, which leaves a strip of about 44 um beside each slice column that holds no logic of the design.

The head band was sized from the first synthesis of the spine (69,426 cells, 15,757 registers, 10,206 um2 before scan, about 11,300 um2 with scan flops).
About 9,200 um2 of that belongs in the head band, and placement with repair grows it by 15 to 30%.
At 60 um the head band offers 17,760 um2, about 60% for that logic.

=========================  ===============  ===============
Figure                     plan             this outline
=========================  ===============  ===============
slice (um)                 135 x 74         97.74 x 74.25
head band (um)             40               60
foot band (um)             12               11.88
gap between slice rows     6                5.94
spine column (um)          12               11.99
die (um)                   285 x 371        298.2 x 387.7
height over width          1.30             1.30
=========================  ===============  ===============

The floorplan check (``make floorplan_check_top``) passes all 20 of its checks on the placed DEF.
