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
