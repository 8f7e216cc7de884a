==========================================================
Top grid: M5 straps every 2.7 um for the channel mouths
==========================================================

Kept after the release build of commit 376404b, in the commit that adds this record.

Cause
=====

With the partitions' supply pins at 0.312 um (``top_ir_partition_pins.rst``), sign-off's IR check of the top read VSS within the top's 1.5% share and VDD at 2.44%, on a cluster of clock buffers of the south strip's tree in the mouth of the channel between ``u_part_0`` and ``u_part_1``:

.. code-block:: text

   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 2.4404 % (at most 1.5), 17.1 mV at clkbuf_2_1__f_htree_tap_south_gates (231.903, 10.53)

The worst points were those buffers and the row-end cells beside them (15.9 to 17.1 mV from x = 230.5 to 232.1 um at y = 10.53 um, and 14.4 mV on the channel's west side). These cells draw their current along the 18 nm M1 rails and M2 followpins to the next M5 strap, and the top's M5 straps stood every 5.4 um.

Change
======

The top's M5 straps, which join the rails of the spine, strip and channels to M6, now stand every 2.7 um, with width, spacing and offset unchanged. They take about 4% more of the M5 tracks outside the partitions.

Results
=======

Both tops use the partition of commit 376404b and 8 threads. The second was merged with the GDS fix of ``top_gds_via_names.rst``. Sign-off figures come from runs of the named checks alone, not from a whole run.

.. list-table::
   :header-rows: 1

   * - Top
     - M5 every 5.4 um (release build of commit 376404b)
     - M5 every 2.7 um
   * - setup on global routes at placement (ps)
     - +6.2
     - +23.2
   * - setup after the final stage, SS (ps)
     - +2.7
     - -1.0 (TNS -1.6)
   * - hold after the final stage, FF (ps)
     - +11.9
     - +12.8
   * - H-tree tap spread, SS, flow estimate (ps)
     - 10.0
     - 19.8
   * - hold buffers, share of cell area (flow)
     - 4.34%
     - 4.62%
   * - sign-off IR, VDD
     - 2.44% (17.1 mV)
     - 1.35% (9.4 mV), both nets within the share
   * - sign-off LVS, grid, routing, DRC
     - LVS failed on the GDS merge; grid, routing and DRC passed in the whole run
     - LVS, grid and routing pass; DRC fails rule M4.W.3 (5,526 markers) on the partition's via pads, see ``top_gds_via_names.rst``

The setup and tap-spread figures move with the placement, which the denser straps changed. The tap spread stands close to its 20 ps limit in the flow's estimate, and setup, clocks, flat timing and the other checks have not been run on this top.

Sign-off's lines from the runs of single checks on this top:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1479 s
         fail pending/*: nothing fails under the pending row vsu_top:ir: remove the row
   PASS  lvs          7 of 7 items passed, 681 s
   PASS  grid         7 of 7 items passed, 806 s
   PASS  routing      6 of 6 items passed, 1856 s
   FAIL  drc          3 of 4 items passed, 2592 s
         fail rule/M4.W.3: 5526 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (221.54, 14.50) in vsu_top ...

The IR run read the pending list of commit 2e88fcf, whose IR row this change makes stale; its only failing item is that row.
