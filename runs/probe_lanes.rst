================================
Probe lanes from the cell counts
================================

We synthesized the partition at full size once for each value of ``PROBE_LANES`` that the statement of work accepts, and ran the workload on the RTL at each value. The RTL was commit 23211b4, changed only in ``vsu_pkg``. Synthesis ran at the slow corner with RVT and LVT cells, the clock at 741 ps and the partition's own constraints (``make synth-partition`` settings, three threads a run). The workload ran in the four-state simulator (``+test=workload``).

.. list-table::
   :header-rows: 1

   * - ``PROBE_LANES``
     - Table banks
     - Macros
     - Cells
     - Registers
     - Area (um2, with macros)
     - WNS at synthesis (ps)
     - Triangles per 1000 cycles
   * - 3
     - 4
     - 8
     - 41,243
     - 8,328
     - 11,701
     - -201
     - 1599
   * - 4
     - 8
     - 12
     - 48,044
     - 9,100
     - 13,518
     - -174
     - 1599
   * - 5
     - 8
     - 12
     - 47,591
     - 9,100
     - 13,491
     - -180
     - 1599
   * - 6
     - 8
     - 12
     - 47,786
     - 9,100
     - 13,485
     - -243
     - 1599

The top's own logic came to 18,748 cells at its first synthesis, with the partition as a black box. The unit is then 8 x 41,243 + 18,748 = 348,692 cells at 3 lanes and 401,036 at 6, against the planned 38,000 a partition and 330,000 in all.

Three lanes come nearest the planned size on both counts, so we set ``PROBE_LANES = 3``. The unit then has 64 macros, not 96. The lane count moves the cell count little, because most of the partition is the window, its compares and the allocator's in-flight queue, whose size does not follow the lanes.

The workload figure is the same at every lane count. The limit on this mesh is the stream, not the probes: its strips are 512 quads long, so the row that a strip shares with the one before it has left the table, and a batch carries about 0.94 vertices a triangle. A drain then takes about 1 + 60 + 256 cycles for 512 triangles, which with the gap between batches and 1.037 bins a triangle comes near the figure. At 3 lanes the goal is 750 triangles per 1000 cycles, so the margin is about a factor of two.

Not run here: placement at each lane count. Timing at synthesis was short at every count, and is the subject of the next RTL changes.
