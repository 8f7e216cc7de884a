===================================
Paths across the partition's width
===================================

Once placement was judged on global routes (``top_port_regions.rst``), the partition that met on the placement estimate read -133 to -150 ps. Every failing path crossed the partition's width. The floorplan keeps one ping-pong side at each end, so a path between the probe and allocate logic in the middle, or the drain's pin registers on the north edge, and a buffer macro runs about 100 um on M2 to M5, with no room for the macro's own 240 ps clock-to-output.

.. code-block:: text

   Startpoint: u_batch_writer.u_vertex_buffer_0.u_macro
   Endpoint: u_batch_writer.drn_data[24]
     239.80  rd_out[24] (fakeram7_64x256)
     376.31  wire to the read select, 70 fF
                        -132.68   slack (VIOLATED)

We changed the RTL in three steps, keeping the triangle write path as it was, since latency is at its limit of 12 cycles.

* Each buffer macro got a read register of its own, gated to the cycle after a read, so placement puts it at the macro's pins (commit 802072a). The read wire then had its own cycle, and the worst path moved to the vertex write data: ``alloc_close`` to the write-data pin registers at the far macro, -150 ps.
* The merged vertex word now passes one register stage shared by both buffers, placed beside the merge, before the pin registers at either end, and the drain's read data passes a relay register before ``drn_data``. A first try with one middle register a buffer was worse (-253 ps), because the placer put each next to its far macro. The allocator works out slots and table writes for both outcomes of a close and picks at the end, and each table bank keeps its own copy of the probe tag (commit e43b5aa).
* At the top, the issue register's index is kept twice (west and east columns) and the partitions' event pulses pass a relay register on their way to the counters, which sit 650 um away from column 3 (commit 50f19e8).

.. list-table::
   :header-rows: 1

   * - Run
     - Partition WNS / TNS on global routes (ps)
     - Top WNS / TNS on global routes (ps)
   * - before (commit fb8aec0 RTL, read registers added)
     - -150 / -23,151
     - -29.4 / -106
   * - pipelined crossing paths (e43b5aa)
     - -23.7 / -43.1
     - -135 / -512
   * - split issue register and event relays (50f19e8)
     - not rerun
     - -14.5 / -54.5

Two runs of the same partition RTL gave -23.7 and -57.7 ps, and a CI run from a clean clone of commit 802072a gave -248 ps for the partition and -45 ps for the top, against -150 and -29.4 in the working tree. The flow is not yet repeatable to better than that, so these figures carry that spread. The remaining misses are inside the allocator (about 25 gate levels from ``flight_hit`` and the head to the table write data and the triangle slots) and the vertex write select, within 60 ps.

Cost: about 930 more flip-flops (42,086 cells at synthesis against 41,321), 2.6% more area, and two more cycles between batches on the stream (workload 1575 to 1566 triangles per 1000 cycles). Latency stays 10 cycles base and 12 worst. Hold is before the clock tree and was not repaired.
