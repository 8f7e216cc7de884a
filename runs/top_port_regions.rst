==================================================
Top slack on global routes and port registers
==================================================

The placed top read -468 ps with the placement estimate, and most of it was on the wide ports: 256 ``out_data`` paths from the output FIFO's head register and the ``in_data`` paths into the input register. Every such path runs from a pin on the south edge, under the lower row of partitions, to the spine 110 um to the north, and no buffer can be placed over a partition. The placement estimate gives every wire the platform's mean resistance (32 ohm/um), while the router puts these wires on M6 and M7 (12 to 13 ohm/um), so timing repair strung six to thirteen buffers along each of them through the channels.

We made three changes, in this order, judging each on the global routes of a trial that keeps 25% of every layer back.

* Placement now repairs timing again on the global routes (incremental global routing around the repair) and reports slack on them. The partition, which met on the placement estimate, then read -133 ps, and the top -91 ps.
* The registers and gates next to each south-edge pin (output head registers and their gates, the input register with the box compares, the ``in_ready`` register) go into regions in the 10.8 um strip below the lower row, under their own half of the edge, so the long wire to the spine runs in a register-to-register cycle. ``out_valid`` got its own reset synchronizer beside the ``out_*`` pins, because the one at the ``in_*`` pins lies 400 um away. Top: -58.9 ps.
* ``in_valid`` and ``in_ready`` now stand in the middle of the input bus, and ``out_valid``, ``out_ready`` and ``out_last`` in the middle of the output bus, and ``in_ready`` is driven by a copy of its register that drives nothing else. Top: -29.4 ps.

.. list-table::
   :header-rows: 1

   * - Top, SS
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - placement estimate, before
     - -468
     - -52,312
     - ``out_data`` from the head register, six buffers
   * - global routes, before the regions
     - -91.0
     - -3,131
     - ``in_data[105]`` to the input register
   * - with port regions
     - -58.9
     - -278
     - ``in_ready`` register, 13 buffers to its pin at the west end
   * - with mid-bus handshake pins
     - -29.4
     - -106
     - output FIFO read pointer to head register

The remaining misses are the output FIFO's read pointer (fanout to 256 head bits) and a few ``in_data`` bits, all within 30 ps. The partition's misses on global routes are paths that cross its width to the buffer macros at its two ends; they are the subject of the next RTL change. Hold is before any clock tree and has not been repaired.
