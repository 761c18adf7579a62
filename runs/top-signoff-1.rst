First whole sign-off of the routed top
======================================

``signoff run signoff/vpk_top.toml -j 4 --record`` on the first routed top (flow of commit 421521e, runs/top-route-5.rst: layout before the ECO stage), every check, every mode and corner, with the eight slices as their routed abstracts and timing views.
A first attempt was killed by the kernel for memory after 21 minutes, while CI ran beside it; the run below ran with four cores.

Verdict and checks
------------------

.. code-block:: text

VERDICT_BLOCK

Failing items with their figures
--------------------------------

.. code-block:: text

FAIL_BLOCK

Reading
-------

- Setup misses at SS in the functional and memory-test modes, by 97.1 ps at worst (413 of 32,384 ends, -7.47 ns in all). The worst ends are request inputs (``req_lane_value[87]`` to ``u_accept.port_entry[87]``), whose hold cells after the tree take setup slack at SS once the wires are routed, and the head's paths from the accept stage into the compare stage (runs/top-route-5.rst).
- Hold misses by 6.9 ps at FF in every mode (58 ends, from the dispatch positions into the compare stage's scan inputs). The ECO stage mends it on the router's own extraction (+0.5 ps); sign-off has not yet read the ECO's layout.
- Static IR drop is 16.6% on VDD and 17.3% on VSS, against 2.2%, in the spine column beside the third row of slices. The grid keeps M7 straps off the column and the inner 30 um of each slice (left to the spine's buses) and M6 straps off the column beside the slices, so the column's cells draw their current through the M5 straps down the column to the gaps and through the gaps' M6 to the nearest M7 strap outside the bus zone; with the merge stage's registers packed in the column, that path drops about 120 mV. The grid needs straps over the column (an M7 pair inside it, or M6 across it between the slices' pins) before the next routing.
