=====================================
Partition with a fanout limit of 32
=====================================

The sign-off command's electrical check wants a fanout limit from Liberty or the SDC, and the kit's Liberty gives none, so ``set_max_fanout 32`` went into both levels' constraints (commit 4107554). Timing-driven placement then buffered the scan inputs' tie net, and the stitch found 81 scan inputs behind those buffers. The net is now ``dont_touch`` through global placement, which fixed the stitch.

The partition placed and built its clock tree, but it routed far worse than before, and two runs never gave an extractable database.

.. list-table:: Partition, 8 threads
   :header-rows: 1

   * - Figure
     - With the limit (commit 4107554)
     - With the limit and corner keep-outs
     - Without the limit (commit 52515c9)
   * - Cells at synthesis
     - 43,090
     - 43,090
     - 42,086
   * - Setup WNS on global routes at placement (ps)
     - -71.5
     - -66.9
     - -38.0
   * - Overflow into the 25% reserve at routing (tracks)
     - 1,410
     - 1,391
     - 996
   * - Detailed routing
     - 59 minutes, 8 violations left
     - stopped after 29 minutes at 22 violations
     - a few minutes, 0 violations

The violations that stayed were shorts on M2 to M4 at the top corner of table bank 0's pin edge, and at the same corner of bank 2 in the first run. Extraction refuses a layout with shorts (``RCX-0577``), so the ECO stage stopped. Its rounds, rerouting the nets of the shorts, went between 20 and 219 violations without settling. Hard keep-outs over the channel mouths and 1.62 um of the bank tops, four rows deep, took the shorts off bank 2 but not off bank 0, where they also appeared in the die margin under the bank.

We took the limit out of the partition's constraints and kept it at the top, where the routed top has no router violation with it. The keep-outs were not kept. The ECO stage keeps the step that takes the wires off the nets of any short the router leaves and routes them again in its first round.

A limit of 64
=============

Without a limit in the SDC, the sign-off command's electrical check had nothing to judge fanout against inside the partition. The partition's constraints now set ``set_max_fanout 64``, twice the top's. On the same RTL and grid (the reset and sweep changes and the 24 nm macro via pads), 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - No limit (placement only)
     - Limit 64
   * - Cells at synthesis
     - 42,590
     - 42,782
   * - Setup WNS on global routes at placement (ps)
     - -12.8
     - -53.1
   * - Setup / hold WNS after the final stage, SS / FF (ps)
     - not run
     - +19.0 / +11.0
   * - Router violations
     - not run
     - 0
   * - Largest fanout on the routed partition
     - not run
     - 59
   * - Electrical violations in the flow's final report
     - not run
     - none

The limit costs 40 ps on global routes, where the allocator's head reaches the table write data through the buffer trees that synthesis now builds, and the clock tree and the ECO stage take the partition back to +19.0 ps. Routing is clean, unlike with 32. Sign-off's electrical check on this build is reported in the README.

Not tried: a limit set only after synthesis, or a limit that leaves the tie and scan enable nets out of timing-driven placement's repair.
