=====================================
Supply vias at the macros' pin edges
=====================================

The top's first DRC run (release build of commit a7bf96c) failed on M4 spacing inside the partitions:

.. code-block:: text

   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (651.52, 100.66) in vsu_top,
        (651.48, 100.66) in vsu_top, (205.69, 160.70) in vsu_top and 1 more; stock blocks have none

Cause
=====

Both places are the same point of the partition, about 195.3 um from its west edge and 9.5 um inside its spine edge, in u_part_2 and u_part_4. The two shapes 37 nm apart are both the partition's:

- an M4 wire end of the router on pin ``addr_in[5]`` of ``u_batch_writer.u_triangle_buffer_1.u_macro`` (a ``fakeram_256x64``, west edge at x = 195.264 um), box (192.777, 89.856) to (195.288, 89.880);
- the M4 pad of an M4-M5 supply via of the partition's macro grid, box (195.325, 89.844) to (195.371, 89.868).

The fake macros' LEFs draw their M4 supply bars from 48 nm inside the pin edge, 24 nm from the 24 nm signal pins, and the macros ship no layout. Only this macro's west edge lies on the edge of an M5 strap (195.264 mod 5.4 = 0.864 um), so only its vias land 84 nm inside the edge, beside the pins. The pairs are there in every instance. The deck keeps such a marker in the partition cell once for each orientation, and reports it at one instance of each, which is why two of the eight were named.

The top's DRC check finds these shapes and the partition's own DRC check, on the same partition GDS, passes. Why the partition's run does not report them was not found.

Fix
===

Commit ddf780e: the partition's grid script puts a V4 blockage over the first 80 nm of each macro's pin edge while the grid is built (40 nm of spacing, the 24 nm pin and the via's enclosure), and removes it afterwards.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release build of commit a7bf96c
     - Commit ddf780e
   * - M4 signal pins of a macro with a supply via pad under 40 nm along the track
     - 26
     - 0
   * - grid warnings 'no via inserted'
     - 55
     - 0
   * - supplies connected (check_power_grid)
     - VDD and VSS
     - VDD and VSS
   * - setup at SS / hold at FF, final stage (ps)
     - +8.9 / +11.1 (before commit 2aba943)
     - +16.2 / +11.1

The pin and via pairs were counted by a short script on the floorplan databases, which is not part of the project's checks. The macro whose vias moved keeps three of the four vias of each supply bar.

The top's DRC check has not yet been run on the partition of commit ddf780e: the whole top sign-off run started on that build was ended with the machine before its drc step finished.
