==================
Karisimbi-VSU plan
==================

Karisimbi-VSU is the binned vertex-sharing unit of a tile-based GPU. It removes duplicate vertices per coarse bin rather than globally. The render target is cut into a 4x2 grid of bins, and the unit holds one partition per bin. Triangles arrive two a cycle from primitive assembly. The top works out which bins each triangle touches and sends it, in order, to the partition of each such bin. A partition looks every vertex index up in a hashed table, gives new vertices a 9-bit local slot, and writes remapped triangles and the new indices into a batch. A merger at the top sends closed batches, one whole batch at a time, to the bin-stream writer.

The unit is built in ASAP7 at 1.35 GHz (741 ps) as eight hardened copies of one partition and a top level that holds them, about 330,000 cells and 96 SRAM macros in all. What is seen at the ports and registers is specified in the interface specification. The faults found in review of this plan, and their fixes, are listed in the design review.

Most figures below are estimates from the planned size and are marked so. The first synthesis replaces the cell figures, and the layout runs replace the rest. A figure that a run has measured names the run.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - top, sign-off level
     - ``vsu_top``
   * - partition, hardened level
     - ``vsu_partition``, instances ``u_part_0`` to ``u_part_7``, instance k owns bin k
   * - sizing parameter
     - ``PROBE_LANES`` in the package ``vsu_pkg``, 3 to 6, planned 6. ``TABLE_BANKS`` follows it (8 banks for 5 or 6 lanes, 4 for 3).
   * - clocks
     - ``clk`` (main, 741 ps) and ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (main domain) and ``presetn`` (APB domain), active low
   * - modes
     - ``func`` (``scan_en`` held low) and ``shift`` (``scan_en`` held high, both clocks at 10 ns)
   * - corners
     - SS for setup and hold, FF for hold, TT for power, IR drop and clock slew

Bin k covers column k mod 4 and row k div 4. Partitions 0 to 3 form the lower (south) row, west to east, and 4 to 7 the upper row.

``PROBE_LANES`` is chosen from the first synthesis counts. The specification's cell bars are twice the planned counts (76,000 for the partition and 56,000 for the top's own logic).

Normal operation
================

Top
---

The top's units sit along the spine between the two rows of partitions, west to east in the order the data flows.

* The input skid buffer takes a slot pair and registers ``in_ready``. The bin mask of each slot is computed as the pair is registered, by comparing the box against the four split registers.
* The issue stage keeps a credit counter for each partition's input FIFO. It issues a pair only when every partition that the pair hits has room, and a pair carrying an end of draw only when all eight have room. A full partition therefore stalls the unit only through its credits, and no stall signal has to cross the spine in one cycle.
* The issue register drives one 192-bit broadcast bus along the spine to four spine registers, one per column, each fed straight from the issue register. Every partition is then the same number of cycles from the issue stage.
* The merger collects drains through two chains of registered 2:1 stages, one per row. The lower chain runs along the south side of the spine past partitions 0 to 3, the upper chain along the north side past partitions 4 to 7, each from its column stages toward the output FIFO (16 beats) in the east half of the spine, above the ``out_*`` pins. A final 2:1 stage at the FIFO joins them. Grants are round-robin with the end-of-draw rule of the interface specification. Beat credits from the output FIFO pace the granted partition.
* The register block lives in the ``clk`` domain. The APB slave in the ``pclk`` domain reaches it through a four-phase request and acknowledge handshake.

Partition
---------

The partition is the largest and hardest unit. A triangle passes these stages:

#. Input FIFO, 16 entries, bypassed when empty, which delivers up to two entries a cycle and returns credits to the top.
#. Hash and probe window. The window holds four triangles and refills every cycle. Duplicate indices in it are merged so that one probe serves them. Bank select folds several index fields together, so that a mesh whose row pitch is a power of two does not land on one bank.
#. Bank arbitration. The longest in-order prefix of pending probes whose banks are distinct (or whose index equals an earlier one's) issues, up to ``PROBE_LANES`` a cycle. Every probe carries the batch tag of its issue. Admission and the end-of-draw barrier act here.
#. Table read, one ``fakeregfile_64x64`` per bank.
#. Compare of 46 bits (valid, 13-bit tag, 32-bit index) against the entry read and against the inserts to that bank not yet written.
#. Allocation in order, one whole triangle at a time after its last probe returns.
#. Write of the entries back to the banks, the remapped triangle into the fill triangle buffer and the new indices into the fill vertex buffer, one write per macro a cycle through staging registers.
#. Drain of a closed batch at one macro word a cycle, as header, vertex beats and triangle beats.

The probe loop (table read, compare against the entry and the in-flight inserts, and the update of the in-flight list) recurs every cycle in every bank and is the critical path of the partition.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 8 14 20

   * - Use
     - Macro
     - Per partition
     - Total
     - Size (um)
     - Area per partition (um2)
   * - vertex table bank
     - ``fakeregfile_64x64`` (1R1W)
     - 8
     - 64
     - 8.36 x 28.0
     - 1,872.6
   * - triangle buffer, ping-pong
     - ``fakeram_256x64`` (1RW)
     - 2
     - 16
     - 16.72 x 42.0
     - 1,404.5
   * - vertex-index buffer, ping-pong
     - ``fakeram7_64x256`` (1RW)
     - 2
     - 16
     - 33.25 x 46.8
     - 3,112.2

The macros total 6,389 um2 per partition. Each sits behind a wrapper in the RTL, and the testbench has its own behavioural model of each, because the kit ships no model for two of them and a wrong one for the register file. The timing views of all three are typical-only, so every figure that rests on them is an estimate, and the timer derates them by 10%.

Sizes
=====

Partition outline
-----------------

The partition holds about 38,000 cells (estimate). At about 0.15 um2 a cell, with scan flip-flops and buffers included, that is about 5,700 um2. With the macros the partition needs

  5,700 + 6,389 = 12,089 um2, and at 62% utilization 12,089 / 0.62 = 19,500 um2.

Utilization here counts macro area with cell area against the whole outline. The aspect ratio follows from the top (below). With the top's outline of 4w + 42 by 2h + 50 um held at 3.5:1,

  4w + 42 = 3.5 (2h + 50), so w = (7h + 133) / 4,

and w h = 19,500 gives 7h² + 133h − 78,000 = 0, so h = 96.5 um and w = 202.1 um. We take **202 x 96.5 um** (19,493 um2, 62.0%).

.. list-table:: Measured counts (to be filled from the first synthesis run)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Estimate
     - Measured
     - Run
   * - partition cells
     - 38,000
     - pending
     - pending
   * - partition cell area (um2)
     - 5,700
     - pending
     - pending
   * - partition flip-flops
     - 8,500
     - pending
     - pending
   * - top cells (own logic)
     - 28,000
     - pending
     - pending
   * - top cell area (um2)
     - 4,200
     - pending
     - pending
   * - top flip-flops
     - 8,000
     - pending
     - pending

Inside the partition
--------------------

In R0 the spine edge is north. The floorplan follows the data flow from the pins to the table and back to the drain.

* One ping-pong side stands at each end, the vertex buffer at the south (outer) edge and the triangle buffer stacked above it, pins facing the centre. A column is 33.25 um wide and 46.8 + 2 + 42.0 = 90.8 um tall with a 2 um halo between the macros, which leaves 5.7 um to the spine edge.
* The eight table banks stand along the outer edge between the two columns, in four facing pairs (one of each pair mirrored in y) so that each pair shares a pin channel. They take 8 x 8.36 = 67 um of width plus halos and channels, about 100 um of the 131.5 um between the columns, and 30 um of height with the halo.
* The probe, arbitration, compare and allocation logic sits between the banks and the spine edge, a region of about 131.5 x 66.5 um. The drain logic sits at the spine edge between the two buffer columns.
* All macros keep a 2 um halo. About 1,800 um2 goes to halos, which leaves about 11,300 um2 for 5,700 um2 of cells (50% local density, estimate).

The partition has 467 pins (202 in, 265 out). They stand on M5 along the 131.5 um of the spine edge between the buffer columns, at 0.24 um (5 M5 tracks), which gives 547 places. ``clk`` is at the centre of the edge. Routing uses M1 to M5. The supply grid uses M1 and M2 rails along the rows, M4 horizontal straps and M5 vertical straps over the whole partition, and the M5 straps are the supply pins. Macro supply pins are reached from the M4 and M5 straps. Strap width and pitch are set from the IR-drop run.

Top outline
-----------

The top holds two rows of four partitions with 10 um channels between them and the spine between the rows. The upper row is mirrored (MX), so every partition's spine edge faces the spine.

* Width: 4 x 202 + 3 x 10 + 2 x 6 (edge margins for pins and halos) = 850 um.
* Height: 2 x 96.5 + 40 (spine) + 2 x 5 (edge margins) = 243 um.
* Ratio 850 / 243 = 3.50, long edge south. Area 206,550 um2.

The top's own 28,000 cells (about 4,200 um2, estimate) fill only about 12.5% of the spine's 838 x 40 um, so the spine height is set by its horizontal wiring, not its cells.

Spine height
------------

At its busiest cross-section, over columns 1 and 2 on the way to the output FIFO, the spine carries:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Bus
     - Tracks
   * - broadcast (192 index bits, 16 ``tri_valid``, 2 ``tri_end``)
     - 210
   * - lower merger chain (256 data bits and the last flag)
     - 257
   * - upper merger chain
     - 257
   * - control (valid bits, credits, requests, grants, events, resets, scan), estimate
     - 90
   * - total
     - 814

The long horizontal runs use M4 (48 nm pitch, 20.8 tracks/um) and M6 (64 nm, 15.6 tracks/um). M2 is left to the spine's cells. We plan on half of M4 (the other half serves the spine's own cells) and three quarters of M6 (the rest holds the M6 power straps and the shielded H-tree), so

  0.5 x 20.8 + 0.75 x 15.6 = 22.1 tracks/um, and 814 / 22.1 = 36.8 um.

A 40 um spine gives 885 tracks, a margin of about 9%. If global routing shows overflow in the spine, each further micron adds 22 tracks and costs 0.05 of the aspect ratio.

Pins and bus corridors
----------------------

The two wide ports stand on the south edge in the neighbours' pin order, written bit by bit in the pin files: ``in_*`` (386 pins) in the west half, centred over the channel between partitions 0 and 1, and ``out_*`` (259 pins) in the east half, centred over the channel between partitions 2 and 3. They are on M7 at 0.128 um (every second track), so the input span is 49.4 um and the output span 33.2 um. ``clk`` is at the centre of the south edge. APB, scan and ``rst_n`` (103 pins) stand on the west edge.

Each wide bus runs north on M7 over the lower row, in a corridor as wide as its pin span, straight to the input skid or the output FIFO in the spine. The lower partitions use only M1 to M5, so M7 over them is free apart from the top's straps, which leave these corridors and the H-tree trunk open.

Top power grid
--------------

The top's grid uses M6 to M9, with M8 and M9 for power only, and is fed over its M9 straps. M6 straps cross the partitions and drop onto their M5 supply pins. The buses and the clock use M6 and M7, so the straps on those layers leave the bus corridors and the H-tree free. The spine's cells take their rails from M1 and M2 stitched to M6.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - func
     - shift
     - Notes
   * - ``clk``
     - 741 ps
     - 10 ns
     - main domain, SS at 0.63 V and 100 C for setup
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB domain, asynchronous to ``clk`` in both modes

Setup uncertainty is 22 ps and hold uncertainty 8 ps. Cells and nets are derated 5% early and late, and instances with only a typical view 10%. Hold is timed at SS and FF.

The crossings between ``clk`` and ``pclk`` pass only through the request and acknowledge handshake (two-stage synchronizers) and the data held steady under it. They are bounded by a maximum delay of 741 ps ignoring clock latency, with hold set false, because the synchronizers take the request and acknowledge and the data is stable for at least two cycles of the receiving clock when it is sampled. The reset pins are asynchronous inputs and get the same bound, into their synchronizers and through the synchronizers' clear to ``in_ready``, ``out_valid`` and ``pready``.

Clock tree
----------

The main clock uses an H-tree from the ``clk`` pin to a tap at each partition's clock pin.

* The trunk runs north on M7 over the centre channel (between partitions 1 and 2) from the south-centre pin to the spine centre, about 122 um.
* M6 carries it along the spine to the quarter points (x about 213 and 637, 212 um each way), then to the column centres (x about 107, 319, 531 and 743, 106 um each way).
* M7 drops 20 um from each column node to the clock pins of the two partitions at the spine edges.

Every branch has the same length, layers and buffers, about 460 um from the pin to a tap. The top's own flip-flops hang off the column nodes through trees built to the partitions' insertion delay, so that port registers on both sides of a partition boundary see nearly the same clock.

.. list-table:: Clock budget (estimates until the first clock-tree run)
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Budget
     - Specification's limit
   * - H-tree, ``clk`` pin to partition clock pin
     - 250 ps
     -
   * - partition tree, clock pin to sinks
     - 350 ps
     -
   * - insertion delay to any flip-flop or SRAM clock pin
     - 600 ps
     - 650 ps
   * - arrival spread between taps (extracted)
     - 20 ps
     - 20 ps
   * - skew within a partition
     - 60 ps
     - 60 ps
   * - skew across the unit (tap spread plus partition skew, plus 40 ps for the top's trees)
     - 120 ps
     - 120 ps
   * - port registers of each wide port, from their mean arrival
     - 30 ps
     - 30 ps (sign-off clock check)

Hold across partition boundaries is the main clock risk. Launch and capture sit on different branches, and at FF with OCV the two ends can differ by most of the 120 ps. Both ends of every boundary path are registered at the pin, so the wire is short. Hold is fixed by buffers on those paths, within the 7% of cell area that the specification allows for hold buffers.

``pclk`` drives only the APB slave at the west end of the spine and gets a small tree of its own.

Timing budgets
==============

Probe loop
----------

.. list-table:: Probe loop at SS (estimates)
   :header-rows: 1
   :widths: 60 20

   * - Step
     - ps
   * - SRAM clock to output (218 ps plus the 10% derate of the typical-only view)
     - 240
   * - 8:1 return select from the banks to the lane
     - 60
   * - 46-bit compare against the entry and the in-flight inserts
     - 110
   * - bypass select of the in-flight word
     - 40
   * - setup, 22 ps uncertainty and 5% OCV
     - 90
   * - total
     - 540

The loop leaves about 200 ps of the 741 ps period. That margin also has to cover skew between a bank's clock pin and the capture flip-flops (up to 60 ps) and the wire from the banks to the lane logic, which is why the banks face the probe logic across a short distance.

Ports
-----

Port budgets count from the mean clock arrival at the port registers.

.. list-table:: Top port budgets (the specification's)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input (ns)
     - Output (ns)
     - Modes
   * - ``in_valid``, ``in_data``, ``in_ready``
     - 0 to 0.300
     - 0 to 0.300
     - func, shift
   * - ``out_ready``, ``out_valid``, ``out_data``, ``out_last``
     - 0 to 0.370
     - 0 to 0.370
     - func, shift
   * - APB
     - 0 to 5.0
     - 0 to 5.0
     - func, shift
   * - ``scan_in``, ``scan_out``
     - 0 to 5.0
     - 0 to 5.0
     - shift only

The scan ports are set false in ``func``, where ``scan_en`` is held low and they carry nothing. Both wide ports are registered right behind their pins in the spine, so the 441 ps left on the triangle port covers the M7 run of about 125 um from the pin to the skid register.

Every partition port apart from ``clk`` and ``scan_en`` is driven by a flip-flop and captured by a flip-flop next to its pin, so each side needs only clock to output, or setup, and a short wire. We give each side half the period. ``scan_en`` is constant in each mode, set by case analysis, and carries no timed path.

.. list-table:: Partition port budgets (initial, to be confirmed by flat timing)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - all signal ports
     - min 20, max 370
     - min 0, max 370
   * - ``scan_in``, ``scan_out`` in ``shift``
     - min 20, max 5,000
     - min 0, max 5,000

Latency
-------

.. list-table:: Latency from the input transfer edge to the triangle-buffer write
   :header-rows: 1
   :widths: 70 15

   * - Stage
     - Cycles
   * - input register with bin mask
     - 1
   * - issue
     - 1
   * - spine register
     - 1
   * - partition input register
     - 1
   * - hash and window
     - 1
   * - arbitration and read address
     - 1
   * - compare
     - 1
   * - allocation
     - 1
   * - write
     - 1
   * - total, one triangle into an idle unit
     - 9

A triangle whose three probes fall in one bank needs two more arbitration cycles, which gives 11 against the specification's 12. Two triangles of one beat on one bank count as contention. Every partition is the same distance from the issue register, so the figure holds for the farthest one.

Throughput
----------

The goal is ``PROBE_LANES``/4 triangles a cycle on the workload of the interface specification, 1.5 at 6 lanes and 0.75 at 3. That workload is a regular mesh of 8 x 8 pixel quads in strip order with the reset splits (bins 1024 x 1024 pixels), and its strips run through one bin after another, so for stretches of 256 triangles a single partition takes the whole input rate.

* Partition. A strip keeps about six distinct probes pending in the four-triangle window. Over eight banks the in-order prefix issues about 3.2 a cycle, and a strip triangle needs about two distinct probes, so a partition takes about 1.6 triangles a cycle at 6 lanes (7% over 1.5). At 3 lanes over four banks it takes about 1.06 (41% over 0.75). Both are estimates.
* Input FIFO credits. The credit loop (issue, spine register, partition input register, pop, credit register, top register, counter) is about 7 cycles. At two entries a cycle it needs 14 of the 16 entries.
* Stream. A drain takes 1 + V/8 + T/2 cycles, because the triangle buffer yields two triangles a word and the drain reads one word a cycle. On the workload a batch closes at T = 512 with V about 390 (two strips, the shared row hitting), so a drain takes about 306 cycles plus a turnaround of about 8 cycles between batches. One stream serves all eight partitions and carries 512 / 314 = 1.63 triangle-bins a cycle. The workload has 1.037 bins per triangle, so 1.5 triangles a cycle need 1.56 triangle-bins a cycle, a margin of about 4%.
* Output FIFO credits. The loop from a credit to the beat entering the FIFO is about 8 cycles, inside the 16 beats.

The stream margin is thin. It depends on the split crossings and on how well the table keeps the shared row of two neighbouring strips. If collisions evict most of that row, V approaches 512, a drain takes about 329 cycles, and the stream carries 1.56 triangle-bins a cycle, with no margin left. The bank and entry hash must therefore keep neighbouring mesh rows (indices 513 apart on the workload) on different entries. The turnaround of about 8 cycles is the grant's round trip, because the next grant goes out only when the last beat of the current batch reaches the top. A workload with more than about one triangle in eight crossing a split falls below 1.5 a cycle. The run that counts is the testbench's workload run, which prints the figure, the lane count and the mean bins per triangle.

IR drop
=======

The specification's 3% static drop per rail is shared, 1.5% inside the partition and 1.5% at the top, because the drops of the two levels add. Macro power is taken as 2 mW per ``fakeregfile_64x64``, 3 mW per ``fakeram_256x64`` and 5 mW per ``fakeram7_64x256``, so 32 mW per partition for the macros (estimates). Cell power comes from the activity of the workload run. The partition grid is sized so that its M5 pins see at most 1.5%, and the top grid so that the partitions' M5 pins are within 1.5% of the M9 feed.

Scan
====

Resets are synchronous everywhere except in the reset synchronizers' own stages, because the kit's scan flip-flops have no asynchronous reset. Those stages are non-scan flip-flops kept off the chains, and their output is held inactive while ``scan_en`` is high. Clock gates take ``scan_en`` on their test pin.

There are nine chains. Chain k (0 to 7) runs through a segment of the top and then partition k's single chain. Chain 8 holds the ``pclk`` flip-flops. At about 8,500 flip-flops in a partition and 1,000 in each top segment (estimates), chains 0 to 7 are about 9,500 long, which takes about 95 us a load at 10 ns. Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement. Chain crossings of the partition boundary are timed in ``shift`` like any other path and fixed for hold by buffers.

Layers
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - cells, rails
     - cells, rails in the spine
   * - M3
     - signals
     - signals
   * - M4
     - signals, horizontal straps
     - spine buses (horizontal)
   * - M5
     - signals, vertical straps, supply and signal pins
     - signals
   * - M6
     -
     - spine buses, H-tree along the spine, horizontal straps
   * - M7
     -
     - wide-bus corridors, H-tree trunk and drops, vertical straps, south pins
   * - M8, M9
     -
     - power only, fed over M9

Own checks
==========

Beside the sign-off command, the project runs its own scripts for flat timing across both levels (func and shift, SS and FF, extracted parasitics), H-tree tap spread, insertion delay and skew, hold-buffer area, SLVT share, utilization and channel width, pin sides and macro orientation, latency, scan shift through every chain, and a four-state simulation showing that no control output is unknown after reset. None of them has run yet. Each target that is not met stands in the pending list with its figure.
