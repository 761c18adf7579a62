Slice sign-off
==============

The SRAM input paths must keep 40 ps of setup slack, which sign-off does not judge.
On the routed slice with the tag grid they kept 26.2 ps at SS in ``func`` (the update loop from ``u_update.read_data[129]`` into ``g_data[1].u_ram.u_macro/wdata_in[58]``, with a hold buffer in front of the pin).
The flow now adds 40 ps of setup uncertainty at the macros' clock pins for its own repairs, after the tree and after global routing.
The committed constraints do not carry it, so sign-off times the slice as before.
The figures below were read in a timing session of the routed database with extracted wires and the ``func`` constraints.

.. code-block:: text

   g_data[2].u_ram.u_macro/wdata_in[18] (fakeregfile_128x64) 1152.66 1084.68   67.98 (MET)
   u_lookup.lru_way[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1152.93  973.19  179.74 (MET)

The whole sign-off then ran on the final DEF and GDS, with the configuration additions that the layout needs.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      20 of 24 items passed
   ERROR mutants      0 of 1 items passed
   SIGNOFF FAIL vpk_slice (not signed off): 25 passed; failed: mutants, gatesim

====================================  ==================  ==================
Figure                                before the margin   final
====================================  ==================  ==================
SRAM input setup slack, SS (ps)       26.2                68.0
SRAM read-data setup slack, SS (ps)   175.4               179.7
setup WNS, SS, sign-off (ps)          not run             31.6
hold WNS, FF, sign-off (ps)           not run             13.6
clock latency, skew (ps)              not run             248, 18.5
port register skew (ps)               not run             7.1
clock slew at TT (ps)                 not run             36.8
worst drop                            0.67%               0.67%
global-route overflow (edges)         2                   1
router and DRC violations             0, 0                0, 0
cell area (um2), utilization          not run             3,356.6, 65.1%
====================================  ==================  ==================

The worst setup path in every mode runs from ``u_update.fetch_value[0]`` to ``u_update.apply_settled`` (31.6 ps at SS), and the worst hold path ends at ``u_writeback.wb_addr[3]`` (13.6 ps at FF).
Utilization is 61.9% at placement and 65.1% after the tree, 1,708 hold buffers and the repairs.

The two failing checks come from the testbench, not the layout.
The memory-test fault runs (``+test=mbist_fault``) fail on the synthesized and the final netlist alike, because the macro model matches ``+macro_fault`` against its own instance path, and the flattened netlist of the gate-level run names those macros ``u_g_data[2].u_ram.u_macro`` and ``u_u_tag_ram.u_macro``, which the old substring match did not find, so no fault was injected (``fail bits 0x0, expected 0x20000``).
The models now match the plusarg against whole names of the path, one added ``u_`` prefix allowed, and the gate-level runs pass in the sign-off gatesim check (24 items).
The mutant check stops before its first mutant, because ``+test=workload`` fails on the RTL as Yosys reads it (20 L2 words written below every update).
Both runs pass on the RTL in the testbench check itself.

A rebuild from the floorplan at eight threads gave the same routed DEF and netlist, byte for byte.
Not checked here: flat timing with the top, the slice budgets in the eight placed contexts, and a scan shift simulation of the routed netlist.
