==========================================
Placement and global-route trial, 3 lanes
==========================================

We placed both levels at ``PROBE_LANES = 3`` on the RTL of the working tree (partition 40,220 cells, top 18,811 at synthesis) and added a global-route trial to the placement stage. The trial keeps back the platform's 25% of every layer, routes the partition on M2 to M5 and the top on M2 to M7, and asks the router for its forecast of detailed routing. Placement now also runs setup repair, without SLVT cells. The top's figures rest on the placed partition's timing model, so they are estimates.

Partition congestion
--------------------

The first trial, with the placement scripts as they were, could not close: 32% of the die asked for more than detailed routing fills, 329 gcell edges were short of physical tracks, and the worst place asked for 171%. The congestion map showed three causes.

* The vertex buffer's 512 data pins stand at every M4 track on its inner face, and the bank row beside it closes M2 to M4, so every wire of that channel leaves past the top corner of the nearest bank. The east channel was the worst place on the die.
* The wires of each bank pair's channel turn at the banks' top corners toward the probe logic, which crowded a band just above the bank row.
* At a target density of 0.70 the probe and allocator logic packed into the middle of the partition and left the corners empty.

Fixes, all in the floorplan and placement scripts:

* The space between the buffer columns goes to the pin channels in proportion to the live pins each serves (20.9 um to each vertex buffer, 11.4 um to each bank pair), in place of equal shares.
* Partial blockages at 40% density over a 5.4 um band above the bank row, and over each vertex buffer's channel from the foot of its write-data pins to 5.4 um above the buffer. They guide global placement and are removed before legalization, because the endcaps of rows cut by the macros lie in them.
* Target density 0.60.

.. list-table:: Partition, global-route trial with 25% kept back (overflow in tracks)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M2 overflow (usage)
     - 4,030 (66%)
     - 371 (61%)
   * - M3 overflow (usage)
     - 9,426 (74%)
     - 70 (67%)
   * - M4 overflow (usage)
     - 5,378 (79%)
     - 476 (75%)
   * - M5 overflow (usage)
     - 8,088 (55%)
     - 45 (48%)
   * - gcell edges short of physical tracks
     - 329
     - 0
   * - share of die above what detailed routing fills
     - 32%
     - 14%
   * - tracks above 115%
     - 14,020
     - 226
   * - router's forecast
     - unlikely to close
     - will route

Before is the committed scripts on the same netlist. The remaining overflow is against the 25% reserve alone, spread in single tracks over the middle of the die and the foot of the banks' pin faces.

Two further attempts were taken back. The same 25% cut in global placement made the placer swell the crowded middle and pack the rest, which tripled the overflow. Lifting the bank row 2.16 um off the core edge moved the worst place under the banks and gained nothing.

Top
---

The top was never congested: its first trial with the scan chains stitched left 12 to 45 tracks over the reserve in the spine's lower rows, next to the lower partitions' pins. Partial blockages at 30% along both spine edges (2.16 um deep) and a target density of 0.50 gave 0 to 4 tracks over four runs (0 on every layer in the last), each on an edge that still had free physical tracks, and the forecast finds no place above 100%.

Placed timing (SS, func)
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - SLVT
   * - partition
     - +19.5
     - 0
     - -5.8
     - -510
     - 0%
   * - top (estimate)
     - -526.4
     - -7,138
     - -3.0
     - -168
     - 0%

Hold is before the clock tree and its repair. The top's worst paths run from each partition's ``scan_out`` to the top's ``scan_out`` pin on the west edge, up to 800 um away, which the constraints time in func against a 10 ps budget. Without those paths the top reads -159.9 ps WNS and -5,186 ps TNS, led by ``u_input_stage.take_q[3]``, a select that reaches every bit of ``main_entry_q`` through a long buffer chain. The netlist before the last top RTL change read -71.3 ps there, led by ``u_reset_sync_main.second_stage`` to ``out_valid``.

Scan
----

The top's 8,725 flops are swapped after the floorplan and stitched by location after global placement, the same way as the partition's. The six reset-synchronizer stages stay off the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Partition flops
     - Total
   * - 0 to 4
     - 1,090
     - 8,359
     - 9,449
   * - 5 to 7
     - 1,091
     - 8,359
     - 9,450
   * - 8 (``pclk``)
     - 66
     - 0
     - 66

The clk flops crowd the east half of the spine, so equal segments put the western ones past their own column (chain 0 reaches x = 349 um, partition 0 ends at 218 um). ``scan_en`` is buffered by the electrical repair: 381 buffers in 13 levels in the partition, 1,040 in 29 levels at the top.

Not run
-------

Clock tree, hold repair, detailed routing and the sign-off command. The floorplan check passed at both levels on these databases.
