==============================
Flat timing across both levels
==============================

``make check-flat`` read the top's final netlist with all eight partitions as the partition's final netlist, each instance with its own extracted parasitics, in four sessions (func and shift, SS and FF). The layout is that of commit 52515c9 with the top's ECO stage of commit bf952c0; the summary names commit 6b7c815, the checkout in which it ran. No net was left without parasitics.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - -116.3
     - -1,893.5
     - +29.2
     - 0
   * - func, FF
     - +77.7
     - 0
     - +8.8
     - 0
   * - shift, SS
     - +299.2
     - 0
     - -62.1
     - -66.5
   * - shift, FF
     - +481.3
     - 0
     - -46.7
     - -61.4

Clock figures from the same sessions: tap spread 11.4 ps at SS and 8.2 ps at FF, unit insertion 553.4 ps (581.1 ps with the 5% derate) at SS, unit skew 117.2 ps at SS and 106.3 ps at FF, skew inside each partition 40.2 ps at SS.

Worst paths:

.. code-block:: text

   setup func slow    -116.3  out_ready -> clockgate$_3/ENA
   hold  func fast      +8.8  u_output_fifo.head_data_q[137]$_DFF_P_/QN -> u_output_fifo.head_data_q[159]$_DFF_P_/SI
   hold  shift slow    -62.1  scan_in[4] -> partition_reset_n_q[0]$_DFF_P_/SI
   hold  shift slow     -4.4  scan_in[0] -> u_registers.count_q[30]$_DFF_P_/SI
   hold  shift fast    -46.7  scan_in[4] -> partition_reset_n_q[0]$_DFF_P_/SI

The func setup misses are review finding R12. The shift hold misses are at the first flop of chain 4, clocked late against the mean register arrival from which the scan ports' budget counts. The top's ECO stage, timing the partitions through their views, read +7.4 ps there, so it did not repair them.

The port table held each boundary port's path inside the partition, flat, against the same path with the partition timed alone. 27 passed, and ``evt_close`` failed (495.5 ps flat against 485.2 ps alone).
