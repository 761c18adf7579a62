Slice clock tree and SRAM clocks
================================

The slice tree is built on its 4,610 registers alone.
The nine SRAM clock pins (``wclk`` and ``rclk`` of the four data macros, ``clk`` of the tag macro) are taken off the root net before the build and hung back on the tree afterwards, so that the builder does not give the macros a tree of their own.
Clock wires are estimated on M5, and the tree is held to 20 ps of skew and a 60 ps slew at SS, since the port registers must lie within 30 ps of the mean clock arrival.

The first run hung each SRAM clock pin straight on the tree net above the leaf buffer nearest to it.
A macro clock pin loads 25 fF, so the eight data-macro pins put about 200 fF on one upper net (``clknet_3_5__f_clk``), and every leaf under it came late.
The post-tree repair then saw registers 590 ps apart:

.. code-block:: text

   588.8 source latency u_update.read_data[217]$_DFF_P_/CLK ^
  -230.9 target latency u_writeback.g_entry[0].data[217]$_DFF_P_/CLK ^
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4215 buffers

Each SRAM now gets a clock buffer of its own (the master of the nearest leaf buffer), fed from the same upper net and placed 3 um out from the macro's pin edge.
Only leaf buffers whose path to the ``clk`` port runs through buffers alone are taken, so no macro hangs behind a clock gate or an inverter.

=================================  =====================  ====================
Figure (flow, placement wires)     pins on the tree net   own buffer per SRAM
=================================  =====================  ====================
register latency at SS (ps)        231 to 589             262 to 268
setup WNS after repair, SS (ps)    -52.1                  16.7
hold WNS after repair, FF (ps)     -120.2                 15.0
hold buffers                       4,215 (limit)          1,764
=================================  =====================  ====================

The plan asks for the SRAMs to be clocked a little before their registers.
On the routed slice they are clocked about 40 ps after the registers' mean at SS (data macros at 302 ps late arrival against a 250 ps mean), one buffer's load later.
That is kept, because the update loop into ``wdata_in`` keeps only 26 ps of setup slack even with this clock, and an earlier clock would take from it.
The SRAMs' 50 ps input hold is met with hold buffers.
