=================================
First routed partition
=================================

The partition went through the clock tree, global and detailed routing, extraction and the GDS merge for the first time (commit b02174a). The clock tree hangs each SRAM clock pin on a buffer of its own, placed on the tree net whose arrival comes closest to the flops' mean, because the tree builder puts macros on a separate tree; the first try, with SRAM pins sharing a leaf, gave 116 ps of slew and one SRAM 58 ps late. Hold is repaired at SS and FF in one session with a 10 ps margin.

The first routed runs missed setup at SS by 55 to 93 ps and clock skew by up to 112 ps. The cause was in the placement: the read registers of the two west macros, 320 flip-flops, were pulled east toward the relay multiplexer, 103 um from ``u_vertex_buffer_0`` and 170 um from ``u_triangle_buffer_0``. The SRAM read then carried that wire inside its clock-to-output cycle, and the registers' gated clock subtree spread along the crowded south edge, 50 to 100 ps late. Placement now puts the registers that a macro's read data drives into a region along its pin edge, a fifth of the macro wide.

.. list-table:: Routed partition, extracted
   :header-rows: 1

   * - Figure
     - Before the regions (three runs)
     - With the regions
   * - Setup WNS at SS (ps)
     - -55.5, -93.3, -56.2
     - -46.0
   * - Hold WNS at FF (ps)
     - +6.9, +3.9, -4.8
     - +8.8
   * - Insertion at SS / FF (ps)
     - 300 to 365 / 179 to 228
     - 289 / 173
   * - Latency spread at SS (ps)
     - 68 to 132
     - 58
   * - Late skew at SS (ps)
     - 47 to 112
     - 39
   * - Hold buffers (share of cell area)
     - 3.5% to 3.7%
     - 3.5%
   * - Global-route overflow over the 25% reserve (tracks)
     - 1,169 to 1,202
     - 996
   * - Router violations
     - 0
     - 0
   * - Detailed routing time (8 threads)
     - 221 to 271 s
     - 70 s

The skew figure here is the spread of late arrivals at flip-flop and SRAM clock pins at SS; ``report_clock_skew`` pairs each clock gate with its own flops and reads about 200 ps by construction. The remaining setup misses are in the allocator, from its head to ``recent_slot`` and the table write data, about 20 logic levels. The overflow sits in the die margin under the table banks and vertex buffers, where the macros' obstructions close M1 to M4; no gcell edge is short of real tracks and detailed routing closes.

Not run: repair after detailed routing (24 to 39 pins remain over the 320 ps slew limit at SS), metal fill, IR drop, the partition's views from this database, and the sign-off command on it. The flow's results vary between runs of the same input by tens of picoseconds, even at a fixed thread count.
