Top global routing along the spine column
=========================================

After the clock tree meets setup and hold (runs/top-route-1.rst), global routing of the top fails in every run so far.
Every run overflowed in and beside the spine column; the rest of the die routes.
The router's own diagnosis in the first runs:

.. code-block:: text

   [WARNING GRT-1285] 5884 nets must cross the edge of the area from (142.5, 12.5) to (155.6, 86.1) um, but at these
   settings the router counts 1091 tracks across it, so the route can't finish.

The column is 12 um wide, the requirement's limit, and each row of slices faces it with about 820 pins, of which 566 are the two slices' write-back lines.
Down the column run the 283-bit write-back bus, the updates of every lower row (87 bits a slice, 696 at the top) and the slices' scan chains to the south edge.
Over the slices only M7 is free, and it can be left for a cell only in the gaps between rows and in the bands.

Runs, each a placement, clock tree and global route with the fence and gap settings named, the first on the spine before the dispatch change of runs/top-route-1.rst (the figures are the router's final congestion report):

========================================================  ===========  ==============  ===========
Run                                                       Die over     Tracks over     Congestion
                                                          capacity     115%            total
========================================================  ===========  ==============  ===========
rows' registers in the column (top-grt-1)                 29%          593,733         602,427
column and half-gaps, last row partly in the foot         28%          570,663         595,524
gaps of 11.88 um between rows                             20%          437,806         462,386
every row register in the gaps                            24%          441,583         451,083
merge stage in the column, transport in the gap below     16%          118,372         146,727
same, and the spare register in the gap                   17%          139,597         170,664
same as the fifth, transport 20 um or more from column    18%          112,751         153,370
same, select update registers beside the control fence    22%          321,884         380,692
========================================================  ===========  ==============  ===========

What was learned:

- In the first runs the column was 84% full after repair, and the legalizer pushed the last rows' registers and their multiplexers down the column into the foot band, which tied the slices' pins to the foot through the column's last stretch.
- Placing every row register in the gaps moved the overflow to the gaps and the upper column, since the 566 write-back lines of each row then had to leave the column sideways.
- The layout that keeps a row's merge stage in the column, bit by bit between the two mirrored slices' write-back pins, and its transport and status registers in the gap below the row, cut the overflow by three quarters.
- Fencing the select stage's update registers beside the control fence, so that the updates would run straight down over the slices, spread the select multiplexers' wires over the head band and made the overflow at the first row's stretch of the column worse (4,584 crossings); it was taken back.
- Letting global routing go on with the overflow of the seventh run, so as to see what detailed routing could absorb, made it worse: the repair after global routing timed the detoured wires (WNS -1,153 ps), added buffers, and left 72% of the die over capacity (3,067,854 tracks over 115%). That run was stopped at the start of detailed routing.
- The remaining overflow lies in the upper three rows' stretches of the column and at the slices' pin edges, where about 2,300 to 3,100 nets cross a row's stretch against about 1,090 tracks.

The timing after the tree stays met in these runs (last: setup +4.3 ps, hold +0.3 ps, 8.0% SLVT, 58.5% utilization).
The top has no detailed route, GDS or sign-off yet.

Next steps, not yet tried: take the updates of the lower rows off the column altogether (an M7 routing rule for the transport nets, or transport registers that relay each row's updates from the gap above), and shorten the slices' write-back pin span so that the merge stage's wires stay within the column.
