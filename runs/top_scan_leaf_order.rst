==========================================
Top scan chains stitched by clock leaf
==========================================

Commit bc4d951 takes the top's hold-buffer share from 9.41% to 5.15% of its cell area, against the specification's limit of 7%.

Cause
=====

The top's chains are stitched by location after the first global placement, before there is a clock tree. The tree then hangs neighbouring flops on different leaves, below different clock gates, and sometimes on trees that share only a column node. In shift mode each such link sees the skew between two leaves with 5% OCV on the uncommon part, and the hold repair at FF padded it. In the build of commit 1548e96, 5,099 of the top's 8,495 hold buffers drove scan inputs, and the share stood at 9.41%.

Fix
===

The top's tree stage stitches each chain's top segment again once the tree is built and balanced, ahead of setup and hold repair (``flow/scan_leaf_order.tcl``). A segment keeps its flops, the net that feeds its first scan input and the cell that its last link drives, so the chain ends and the partitions' own chains stay as they are. Leaves are taken nearest first from the segment's start, and the flops of a leaf nearest first. Buffers of the old links are removed once they drive nothing. The partition's chain was left as it is, since its share is 3.59%.

The stage log counts the leaf changes along each segment:

.. code-block:: text

   scan chain 0: 1163 top flops, leaf changes 621 before and 99 after
   scan chain 3: 1164 top flops, leaf changes 927 before and 141 after
   scan chain 8: 66 top flops, leaf changes 15 before and 4 after

Over the nine segments the changes fell from 6,139 to 1,104.

Results
=======

Both columns use the same partition (all partition stamps equal) and 8 threads. The top's flow figures are from its final stage, at SS and FF with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Top
     - Build of commit 592a9a0
     - Build of commit bc4d951
   * - hold buffers after the tree stage
     - 5,962 (6.97% of cell area)
     - 3,460 (4.20%)
   * - hold buffers after the ECO stage
     - 8,495
     - 4,373
   * - hold buffers whose output reaches a scan input
     - 5,099 (build of commit 1548e96, same layout)
     - 1,028
   * - hold-buffer share of cell area (``make check-cell-mix``)
     - 9.41%
     - 5.15%
   * - cell area (um2)
     - 7,310.0
     - 7,005.8
   * - setup WNS at SS (ps)
     - -19.7
     - -15.4
   * - setup TNS at SS (ps)
     - -411.6
     - -595.5
   * - hold WNS at FF (ps)
     - +11.4
     - +12.9
   * - H-tree tap spread at SS (ps)
     - 9.6
     - 12.0
   * - flat timing, func setup at SS (ps)
     - -38.4
     - -35.3
   * - flat timing, shift hold at FF (ps)
     - +11.1
     - +11.1

``make check-scan-shift-top`` passes on the new netlist (11,102 flops in each of chains 0 to 7 and 66 in chain 8), and its planted broken and swapped links fail as they should. ``make equiv-top``, ``check-floorplan-final-top`` and ``check-flat`` pass.

The count of hold buffers on scan inputs follows each hold buffer's output, through further hold buffers, to a scan input. It was made by a short script on the final databases and is not one of the project's checks.

Not checked
===========

The setup miss on ``out_ready`` is unchanged in kind (review R12), and its TNS grew. The sign-off command was not run on this layout before the release build of the same commit.
