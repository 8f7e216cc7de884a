=====================================================
Partition: a routing corridor under the table banks
=====================================================

The table banks stood on the core's south edge. This record covers the runs
that moved them up over a corridor without rows, and the RTL declarations that
the corridor let into the flow (``partition_rtl_names.rst``).

Cause
=====

On the RTL with packed inner dimensions, the partition routed with 4 router
violations and its ECO stage stopped on them. The violations lay in the die's
0.54 um margin under the banks' pin corners, at y 0.0 to 0.6 um. The route
stage's global routes showed why. Every report of horizontal overflow along
the south edge lay in the bottom row of gcells under the banks (capacity 18
tracks, usage 25). Long nets between the two ends of the partition take the
shortest way there. In the nets of the placement trial's overflow report, read
back from the placed DEF, these ran from cells beside one vertex buffer's
channel to cells beside the other, about 110 um apart. Among them were the
vertex buffers' write data. The same row overflowed in the release build on
the RTL of commit 0fc4559, at 58 reports against 46, so the fault is in the
floorplan, not in the RTL.

Change
======

``flow/partition/floorplan.tcl`` places the banks a corridor above the core's
south edge and takes out the row segments under each bank and its halos, so
that no cell stands in the corridor and its M2 and M4 tracks are free. A
corridor of one placement grid (2.16 um) still held the tightest area of the
global routes, at 122% to 135% of what detailed routing fills. With two grids
(4.32 um) the tightest area moved off the corridor, to the mouth of the bank
pair's channel or a corner of the die. The flow keeps two grids. This costs
the rows under the four banks, about 0.2% of the core.

Runs
====

Slack is at SS with the flow's 5% OCV and 22 ps uncertainty, in ps. "Global
routes" is the placement stage's trial. The overflow is the route stage's
global routing. The placement figures at four threads equalled those at eight
where both were run (the 1-D RTL with two grids: -2.0 ps, TNS -8.6 ps).

.. list-table::
   :header-rows: 1

   * - RTL
     - Corridor
     - Global routes at placement (TNS)
     - Tightest area at placement
     - Route overflow
     - Router violations
     - Routed WNS
     - After ECO, setup / hold at FF
   * - Commit 0fc4559 (CI build)
     - none
     - -38.0 (-464.5)
     - south edge under bank 0, 128%
     - 925
     - 0
     - -48.2
     - +16.2 / +11.1
   * - Packed inner dimensions (commit a0df013)
     - none
     - -87.6 (-21,985)
     - south edge under bank 2, 137%
     - 2,841
     - 4
     - -60.9
     - stopped on router violations
   * - Commit 0fc4559
     - 2.16 um, placement only, 4 threads
     - -40.0 (-874.8)
     - corridor under bank 3, 124%
     - not run
     - not run
     - not run
     - not run
   * - Packed inner dimensions
     - 2.16 um, placement only, 4 threads
     - -27.3 (-948.7)
     - south edge under bank 3, 135%
     - not run
     - not run
     - not run
     - not run
   * - One flat unpacked dimension (``[3*D]``)
     - 2.16 um
     - -10.9 (-47.2)
     - corridor under bank 3, 123%
     - 1,481
     - 0
     - -57.5
     - +17.7 / +10.8
   * - One flat unpacked dimension
     - 4.32 um
     - -2.0 (-8.6)
     - die corner (194.9, 93.5 um), 118%
     - 409
     - 0
     - -21.0
     - +18.6 / +10.9
   * - Packed inner dimensions
     - 4.32 um
     - -8.6 (-14.6)
     - mouth of bank 2's channel (112.9, 30.8 um), 121%
     - 329
     - 0
     - -19.3
     - +18.8 / +10.7

The form with one flat unpacked dimension (``flight_slot[3*e+k]``) was tried
first, since it keeps the arrays unpacked. Sign-off's RTL check failed on its
synthesized netlist, with 1,722 of 8,782 registers different and 1,224 RTL
registers without a partner, among them registers whose declarations it did
not change (``flight_hit[15][1]``). Its cause was not looked into. The packed
form passed the same check, so the flow takes the packed form.
