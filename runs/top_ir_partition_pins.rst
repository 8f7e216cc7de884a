=====================================
Top static drop at the partition pins
=====================================

Sign-off's IR check of the release build of commit f66f8f7 read 2.14% on VDD at the top, against the top's 1.5% share. Two places were over the share: a pair of clock buffers in a channel mouth (15.0 mV) and the eight partitions (14.6 mV at u_part_1, 2.08%). We ran the check's own analysis again on the same routed database, VDD only, with the power of that run (79.1 mW a partition), to find where the drop lies.

Sensitivity by layer
====================

Each run set the sheet or cut resistance of some layers to 0.001 ohm and left the rest as sign-off sets them. The figure is the drop at u_part_1.

.. list-table::
   :header-rows: 1

   * - Layers set to 0.001 ohm
     - Drop at u_part_1 (mV)
     - Worst point
   * - none (sign-off's figure)
     - 14.6
     - clock buffer in the channel mouth, 15.0 mV
   * - M1 to M4, V1 to V4
     - 14.6
     - u_part_1
   * - M5
     - 1.5
     - clock buffer
   * - V5
     - 13.3
     - clock buffer
   * - M6
     - 10.0
     - clock buffer
   * - M7 and M8
     - 11.1
     - clock buffer
   * - V6 to V8
     - 12.8
     - clock buffer
   * - M9, or V9 with the pad layer
     - 14.6
     - clock buffer
   * - every layer
     - 0.03
     - u_part_1

Most of the partitions' drop is on M5, which at the top is only the partitions' own supply pins (41 straps of 0.12 um a net). The check's current file shows why. Each partition's current enters its pins at one row of nodes, on the instance's centre line (y = 60.48 um in u_part_1), 1.7 to 4.2 mA a pin, and runs along the 0.12 um straps to the M6 via rows 0.36 um and 5.04 um away. In the layout the partition draws that current over its whole area through its M2 to M5 via stacks, so the check places the partition's load more tightly than the layout does. The partition's own run counts its internal drop separately (1.09%).

Wider partition straps
======================

Copies of the database with each M5 pin box of the partition widened, and the same analysis:

.. list-table::
   :header-rows: 1

   * - Partition strap width (um)
     - Drop at u_part_1 (mV)
     - Share of 0.7 V
   * - 0.12 (built)
     - 14.6
     - 2.08%
   * - 0.216
     - 11.5
     - 1.65%
   * - 0.312
     - 10.0
     - 1.43%

The boxes were widened without new V5 cuts, so the figures leave out the vias that a wider strap would also get from the top's M6. A fit of these three points gives about 9.3 mV (1.33%) at 0.408 um.

Change tried, not landed
========================

On the scripts of commit 04ec8f1, the partition's M5 straps were set to 0.408 um in its grid (``add_pdn_stripe -layer M5 -width 0.408``), with the spacing and pitch unchanged. With the M2 to M5 via stacks as wide as the straps, the M3 capacity of the partition's global-route trial fell from 540,422 to 479,968 tracks, M3 use rose from 65% to 73%, and setup on global routes at placement fell from -38.0 to -161.6 ps. A second run kept the stacks at three columns (``add_pdn_connect -max_columns 3``), which is what a 0.12 um strap gave them. M3 capacity was then 526,295 tracks at 69% use, and setup on global routes at placement -73.5 ps (placement estimate +24.4 ps, against +23.1 ps with the built straps). Both levels' routed results with these straps, and a top grid with a second M5 strap in every channel for the clock-buffer hotspot, had not been read when this record was written, so neither change is in the landed flow and sign-off has not read them.

.. list-table::
   :header-rows: 1

   * - Partition, placement stage
     - Built (0.12 um)
     - 0.408 um, full stacks
     - 0.408 um, three-column stacks
   * - M3 capacity (tracks)
     - 540,422
     - 479,968
     - 526,295
   * - M3 use
     - 65%
     - 73%
     - 69%
   * - Setup on global routes (ps)
     - -38.0
     - -161.6
     - -73.5

Single-column stacks
--------------------

A third run kept the stacks at one column (``add_pdn_connect -max_columns 1``), on the partition's RTL with the declarations tried in ``partition_rtl_names.rst``, with four threads, beside a run of the built straps on the same RTL with eight. M3 capacity no longer fell (544,464 tracks against 540,422), but M5 lost 12% of its capacity (457,066 against 519,346 tracks). Placement timing on global routes was as scattered as before between the two runs, while the routed results were worse with the wide straps in every figure:

.. list-table::
   :header-rows: 1

   * - Partition, RTL with the declarations tried
     - Built (0.12 um), 8 threads
     - 0.408 um, one-column stacks, 4 threads
   * - Setup on global routes at placement (ps)
     - -87.6 (TNS -21,985)
     - -128.9 (TNS -1,741)
   * - Setup after the clock tree (ps)
     - +1.1
     - +8.1
   * - Global-route overflow at the route stage (tracks)
     - 2,841
     - 3,598
   * - Router violations after detailed routing
     - 4
     - 53
   * - Setup on the routed design (ps)
     - -60.9
     - -118.6

The thread counts differ, so the comparison is not exact. Neither run finished its ECO stage (the built straps' run stopped on router violations at the table banks' corners, the other was stopped), so neither reached sign-off. The wide straps stayed out of the flow then.

Not checked
===========

VSS was not rerun. The hotspot in the channel mouth was not rerun with more M5 straps, and the channel straps' script was never run. These runs used sign-off's analysis script on the saved database, not a sign-off run, and their figures are not sign-off figures.

0.312 um straps on the corridor RTL (kept)
==========================================

Once the table banks stood over their routing corridor (``partition_bank_corridor.rst``), the partition had room on M5 again. Commit 376404b sets the straps to 0.312 um with one-column stacks from M2. Both partitions below use 8 threads and the RTL and constraints of commit c2588e8:

.. list-table::
   :header-rows: 1

   * - Partition
     - 0.12 um
     - 0.312 um, one-column stacks
   * - Setup on global routes at placement (ps)
     - -12.6 (TNS -26.5)
     - -19.4 (TNS -479.6)
   * - Global-route overflow at the route stage (tracks)
     - 297
     - 3,565
   * - Router violations after detailed routing
     - 0
     - 0
   * - Setup after the final stage, SS (ps)
     - +12.0
     - +15.2
   * - Hold after the final stage, FF (ps)
     - +10.6
     - +10.8

Sign-off's grid, LVS, routing and DRC checks passed on the wide-strap partition in a run of those checks alone. The top on it met setup in its own flow (+2.7 ps at SS).

A run of sign-off's slack, electrical and IR checks alone, on a top built from the same files as the release build of commit 376404b (the partitions at the 78.9 mW of the partition's run on commit 8286781), read:

.. code-block:: text

   OPEN  ir  1 of 2 items passed
         fail drop/VDD: 2.4403 % (at most 1.5), 17.1 mV at clkbuf_2_1__f_htree_tap_south_gates (231.903, 10.53)

VSS now passes, and the partitions no longer lead on VDD. The worst points are a cluster of clock buffers of the south strip's tree, and the row-end cells beside them, in the mouth of the channel between ``u_part_0`` and ``u_part_1`` (15.9 to 17.1 mV from x = 230.5 to 232.1 um at y = 10.53 um), and the same at the channel's west side (14.4 mV at x = 224.0 to 224.6 um). These cells draw their current along the M1 and M2 rails to the M5 straps every 5.4 um. Denser M5 straps there, or spreading those buffers, have not been run.
