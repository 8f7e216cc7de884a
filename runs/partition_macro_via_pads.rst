=======================================================
Partition: macro supply vias with 24 nm M4 pads
=======================================================

Fixed in commit ca16f91.

Failure
=======

Sign-off's DRC check alone on the top of commit 5e57ebc failed one rule:

.. code-block:: text

   rule/M4.W.3: 5,526 markers (M4 vertical width may not be an even integer multiple of its minimum width)

The markers stood at the partitions' strap positions, on pads of 312 x 96 nm on M4.

Cause
=====

The earlier reading, that the pads belonged to the one-column stacks from M2 to M5 under the straps, was wrong. Those stacks use the kit's own ``VIA45``, with a 46 x 24 nm pad. The 312 x 96 nm pads are those of ``VIA45_1_5_58_58`` (and its 1_4 and 1_2 copies at the macro edges), which pdngen makes for the macro grid, where an M5 strap crosses one of a macro's M4 supply bars:

.. code-block:: text

   - VIA45_1_5_58_58 + RECT M4 ( -156 -48 ) ( 156 48 ) + RECT M5 ( -156 -23 ) ( 156 23 ) + 5 cuts
   fakeram_256x64 PIN VDD: RECT 0.048 0.384 16.672 0.480 (M4, 96 nm high), every 0.768 um

The pad takes the height of the bar, 96 nm. The macros have no layout, so in the GDS each pad stands alone, and the deck reads its 96 nm edges as an even multiple of the 24 nm minimum. The rule alone, run with KLayout on the routed partition's GDS, found 5,290 such edges. Why the partition's own DRC run did not report them was not found.

Fix
===

After pdngen, the partition's grid script draws each via whose M4 pad is taller than 24 nm again as a via of its own with a 24 nm pad, the layer's minimum width, which keeps to the layer's width table (24, 120, 216 nm and on) and stays inside the bar, and moves every use of the old via to the new one. The partition's grid check still finds every supply shape connected.

Result
======

.. list-table::
   :header-rows: 1

   * - Partition, 8 threads
     - Before
     - 24 nm pads
   * - vias redrawn
     - 0
     - 2,645
   * - M4.W.3 edges in the routed GDS (the rule alone, KLayout)
     - 5,290
     - 0
   * - setup / hold after the final stage, SS / FF (ps)
     - +15.2 / +10.8
     - +19.0 / +11.0

The sign-off runs of both levels on this partition are reported in the README.
