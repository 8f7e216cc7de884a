==============================================
Clock gates: split, sized and balanced on routes
==============================================

These changes of the clock-tree stage went in with commit 6ced8ae, after six builds on working copies of commit f0c0eff. The RTL did not change. The top's setup miss of review R12 came from the clock of the gates whose enables carry ``out_ready``, not from the logic in front of them.

Cause
=====

The routed top of commit 7309022 missed setup at SS by 277.5 ps on ``out_ready`` into the enable of the output FIFO's head gate. That path took only 140 ps from the pin. The gate's own clock pin was at 103 ps while the register that the port budget counts from was at 517 ps:

.. code-block:: text

   u_output_fifo.u_head_gate.u_cell/CLK   (ICGx1)    844.31 - 741 = 103 ps
   u_output_fifo.u_head_gate.u_cell/GCLK  17.5 fF  slew 273.9 ps  delay 135.0 ps
   u_output_fifo.head_data_q[3]/CLK                  418.3 ps
   library setup time                                 72.8 ps
   slack                                            -277.49 ps

Three faults added up.

* One ICGx1 drove a tree over 256 registers along 450 um of output pins. The cell alone took 135 ps, and the tree below it 165 ps more, so the gate stood 300 ps ahead of its registers.
* The delay chains that meet the partitions' insertion were sized on the placement estimate, which takes every clock wire as M5. The long trees along the pins run on M6 and M7 and came out about 90 ps faster once routed. The balance gave the head gate no buffer (505.6 ps estimated against a target of 484.8 ps), so its registers were clocked 110 ps early. Sign-off's port skew check read the same 109 ps, and hold repair padded the output paths with up to ten buffers each.
* The port registers stand in regions along the south edge, and the placer keeps other cells out of a region. Gates, the tree builder's buffers and the chains for those registers were thrown out of the strip, over a partition or into a channel. One clone of the head gate landed 100 um north of its registers.

Changes
=======

* A gate ahead of more than 64 registers is split into clones of at most 32, cut along the longer side of the registers' spread, each at the centre of its registers (``flow/clock_gates.tcl``). Both levels do this. The partition's index gate, whose ``tri_valid`` enable had missed by 4.3 ps in sign-off, became six gates.
* Gates get ICGx4 for 16 registers or more and ICGx2 otherwise. At the top they are LVT, whose setup time at SS is 16 ps shorter.
* The chains are sized on global routes, in rounds, with a chain shared by all gates of a tap first.
* Gates, tree buffers and chain buffers join the region of their loads, and a gate hangs on the south tap when most of its registers stand in the strip.
* Synthesis leaves the output FIFO's 16 select copies and its last flag ungated, since a gate of their own would clock them early.

Results
=======

Top builds on working copies of commit f0c0eff, 8 threads, final stage at SS with 5% OCV. Build 1 has the gate sizing and balancing on global routes, build 3 adds the clones, the ungated copies and the grid of commit c871334, and build 6 the regions and the south tap rule. Builds 4 and 5 differed from 3 and 6 only in chain and region details.

.. list-table::
   :header-rows: 1

   * - Top
     - Commit 7309022
     - Build 1
     - Build 3
     - Build 6
   * - setup WNS at SS (ps)
     - -277.5
     - -175.2
     - -76.9
     - -71.1
   * - setup TNS at SS (ps)
     - -7,794
     - -714
     - -1,154
     - -1,365
   * - hold WNS at FF (ps)
     - +8.5
     - -16.4
     - +3.6
     - -1.7
   * - hold buffers, share of cell area
     - 18.12%
     - 16.98%
     - 12.12%
     - 9.87%
   * - unit skew at SS (ps)
     - 136.8
     - 102.0
     - 91.8
     - 133.6
   * - H-tree tap spread at SS (ps)
     - 14.8
     - 12.5
     - 20.9
     - 22.0

The partition with split and sized gates, in a build of the same working copy, went from -11.7 to +8.9 ps of setup at SS after its final stage, with 3.76% hold buffers against 4.17%, and its sign-off slack check then passed.

Still open
==========

* The taps of column 2 arrive about 20 ps after those of columns 0 and 1 at SS. The column net there carries 31.5 fF against 23 fF at column 3 for the same length, and its slew at the tap buffers is 107 ps against 63 ps. Its route was not read layer by layer. Four times the H-tree's spacing, tried in a seventh build, made the spread 25.0 ps and was taken out.
* ``out_ready`` still reaches the head gates' enables late, across the whole span of the output pins, and a few output data bits miss their budget by up to 71 ps.
* Builds on the same inputs but for small changes moved the worst slack by up to 70 ps.
