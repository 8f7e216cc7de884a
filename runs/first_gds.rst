===================================
Both levels to GDS, commit 52515c9
===================================

One build of commit 52515c9 with 8 threads took the partition from synthesis through its ECO stage to GDS and its hand-off views, and then the top, on those views, through the H-tree, its clock trees, routing, fill and extraction to GDS.

Partition
=========

The ECO stage repairs on extracted wires, places the changed cells and routes the touched nets again, up to three rounds. Its figures, at SS for setup and at the worse of SS and FF for hold:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew violations
   * - routed
     - +6.3
     - +9.7
     - 48
   * - round 1 (port buffers, repair)
     - -14.1
     - +11.8
     - 5
   * - round 2
     - -4.7
     - +11.8
     - 0
   * - round 3
     - -4.7
     - +11.8
     - 0
   * - final stage, after fill and a new extraction
     - -11.7 (TNS -14.0)
     - +11.8 (FF)
     - 0

The last setup misses are the allocator's head to ``recent_slot`` and the table write data, as in earlier runs. The router left no violation. Insertion is 290 ps at SS and 173 ps at FF, and the late skew 40 ps. Hold buffers are 4.17% of the cell area and SLVT 12.0% of the cells. Utilization after routing is 69.2% of the core.

Top
===

The H-tree has 27 buffers, five from the pin to each tap. The figures come from the top's own extraction, with the partitions read through their views.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Arrival at the eight taps (ps)
     - 214.5 to 225.9
     - not printed
   * - Tap spread (ps)
     - 11.4
     - 8.0
   * - Unit insertion, mean registers (ps)
     - 553.4
     - 356.6
   * - Unit skew (ps)
     - 117.2
     -
   * - Setup WNS (ps)
     - -176.1 (TNS -7,390)
     - +53.0
   * - Hold WNS (ps)
     - +20.3
     - -25.3 (TNS -108)

Global routing overflowed 34 tracks into the 25% reserve with no edge short of tracks, and detailed routing left no violation. A first top run on the partition's placed views put 1.5 ns on the taps, because a placed view carries the partition's whole sink load on its clock pin; that run also showed 33 spacing violations between the M8 strap pairs, which the grid's 1.0 um spacing removed.

The worst setup paths end at the enables of the output FIFO's clock gates:

.. code-block:: text

   Endpoint                                        Required  Actual   Slack
   clockgate$_3/ENA (ICGx1_ASAP7_75t_R)              961.96 1138.11 -176.14
   clockgate$_2/ENA (ICGx1_ASAP7_75t_R)             1001.09 1169.21 -168.12
   clockgate$_1/ENA (ICGx1_ASAP7_75t_R)             1042.46 1204.35 -161.89
   u_output_fifo.u_head_gate.u_cell/ENA              961.19 1048.14  -86.95
   u_input_stage.port_entry_q[280]$_DFF_P_/D        1085.99 1159.83  -73.83

``out_ready`` arrives 370 ps after the mean register clock, at 902 ps, and crosses the lower row through four repeaters to the gates in the spine. The gates hang on their column's tap for clock gates and are clocked at about 308 ps after the edge, 224 ps before the registers' mean, because their own registers' tree follows them. This is review finding R12. It needs an RTL change (a registered ``out_ready``, with the FIFO taking a beat one cycle after ``out_ready`` falls), which was not made.

Hold at FF misses by 25 ps from the input port register to the credit count and the queue entries in the strip. The top has no repair stage after routing.

Hold buffers are 14.49% of the top's own cell area (12,395 buffers), 5.1% of the unit's.

Not run on this build: the top's whole sign-off run and flat timing across both levels (see ``runs/README.rst`` for what followed), IR drop at the top, and a top ECO stage.

Top ECO stage
=============

The top's ECO stage (commit bf952c0) was then run on the routed top of this build. It repaired hold in shift and func and setup in func on extracted wires, with 1,274 hold buffers, and routed the touched nets with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the ECO
     - Final stage after the ECO
   * - func setup WNS at SS (ps)
     - -160.1
     - -119.3
     - -135.4
   * - func hold WNS, worse of SS and FF (ps)
     - -25.3
     - +7.4
     - +7.7 (FF)
   * - shift hold WNS (ps)
     - -31.3
     - +7.4
     - not printed
   * - hold buffers, share of the top's cell area
     - 12,395, 14.49%
     -
     - 13,669, 15.75%
