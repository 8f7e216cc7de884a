==========================================
Top power grid: M7 over the lower row
==========================================

The top's grid runs M6 to M9 and is fed at its M9 supply pins. The first grid kept M7 free over each partition of the lower row, up to the top of the spine, for the wide buses and the clock drops. The lower partitions and the spine's cells then drew their supply along M6 from the M7 straps in the channels, up to about 110 um away.

Sign-off's static IR check of the top reads each partition's power from the partition's own sign-off run. The first top runs had no finished partition run to read, so they counted the partitions' SRAMs and logic as drawing nothing, and read 4.3% at an H-tree buffer in the spine. With the partition's run of this session (78.8 mW a partition, 68.6 mW of it in the SRAMs as that run counts them), the same grid read 54%.

Change
======

M7 straps now run everywhere at a tenth of the column pitch, over the lower row too, where they take about 5% of the M7 tracks that the buses use. Corridors stay up the centre channel for the clock trunk, across the spine at each column centre for the clock drops, along the middle of the spine on M6, and along the south edge, where the wide ports' M7 pins lie.

Results
=======

.. list-table::
   :header-rows: 1

   * - Top
     - M7 kept off the lower row and spine
     - M7 over the spine only
     - M7 everywhere but the corridors
   * - static drop, VDD, sign-off (partitions' power)
     - 53.7% at u_part_2
     - not run
     - 6.57% at u_part_2 (VSS 6.18%)
   * - static drop, VDD, sign-off (no partition run to read)
     - 4.26% (build of commit 52515c9)
     - 1.95% at the clock root
     - not run
   * - setup WNS after the final stage (ps)
     - -234.3
     - -288.9
     - -277.5
   * - router violations
     - 0
     - 0
     - 0

The drop still exceeds the top's 1.5% share at the lower partitions, which are fed only through the M6 straps that cross their M5 pins. Wider or denser M6 and M7 straps over the lower row, or feed points nearer to it, were not tried.

The setup figures move by tens of picoseconds between builds whose changes lie far from the failing paths, so the grid's cost in setup is not read from them.

Denser grid
===========

Commit c871334 set the M7 pairs at a twentieth of the column pitch (about 11 um), and made the M8 and M9 straps 2.0 um wide every 10.8 um and 21.6 um. The floorplan estimate (``make ir-estimate-top``) fell from 2.5% to 0.34% with it. Sign-off read it in the release build of commit a7bf96c, with each partition drawing 79.1 mW as its own run of that build counts:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 5269 s
           fail drop/VDD: 2.0829 % (at most 1.5), 14.6 mV at u_part_1 (339.504, 60.48)
           fail drop/VSS: 1.8629 % (at most 1.5), 13 mV at u_part_1 (339.312, 60.483)

.. list-table::
   :header-rows: 1

   * - Top, static drop at sign-off
     - Grid of commit 7309022
     - Grid of commit c871334
   * - VDD
     - 6.57% at u_part_2
     - 2.08% at u_part_1
   * - VSS
     - 6.18% at u_part_2
     - 1.86% at u_part_1

The worst point is still on a lower partition's M5 pins, so the estimate, which read 2.5% where sign-off read 6.6% on the older grid, understates the drop by about six times. The drop remains above the top's 1.5% share. Feeding the grid at more points, or wider M6 straps over the lower row, was not tried.
