==================
Karisimbi-VSU plan
==================

Karisimbi-VSU is the binned vertex-sharing unit of a tile-based GPU. It removes duplicate vertices per coarse bin rather than globally. The render target is cut into a 4x2 grid of bins, and the unit holds one partition per bin. Triangles arrive two a cycle from primitive assembly. The top works out which bins each triangle touches and sends it, in order, to the partition of each such bin. A partition looks every vertex index up in a hashed table, gives new vertices a 9-bit local slot, and writes remapped triangles and the new indices into a batch. A merger at the top sends closed batches, one whole batch at a time, to the bin-stream writer.

The unit is built in ASAP7 at 1.35 GHz (741 ps) as eight hardened copies of one partition and a top level that holds them. At synthesis it came to 348,692 cells against the planned 330,000, and it holds 64 SRAM macros (runs/probe_lanes.rst). What is seen at the ports and registers is specified in the interface specification. The faults found in review of this plan, and their fixes, are listed in the design review.

The plan was written with estimates from the planned size. Synthesis, the first placement of both levels and the testbench have since replaced many of them, and a figure that a run has measured names the run. The rest are still estimates and are marked so. Both levels now run to GDS through the clock trees, routing and ECO stages, and the sign-off command runs in full on both. The README gives the current figures and the run that made each.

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
     - ``PROBE_LANES`` in the package ``vsu_pkg``, 3 to 6 accepted, set to 3. ``TABLE_BANKS`` follows it (4 banks for 3 lanes, 8 for 4 to 6).
   * - clocks
     - ``clk`` (main, 741 ps) and ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (main domain) and ``presetn`` (APB domain), active low
   * - modes
     - ``func`` (``scan_en`` held low) and ``shift`` (``scan_en`` held high, both clocks at 10 ns)
   * - corners
     - SS for setup and hold, FF for hold, TT for power, IR drop and clock slew

Bin k covers column k mod 4 and row k div 4. Partitions 0 to 3 form the lower (south) row, west to east, and 4 to 7 the upper row.

``PROBE_LANES`` was chosen from the first synthesis counts as the value nearest the planned 38,000 cells a partition and 330,000 in all. Three lanes gave 41,243 cells a partition and 348,692 for the unit, and four to six lanes gave 47,600 to 48,000 a partition (runs/probe_lanes.rst). At 3 lanes a partition has 4 table banks and 8 macros. At 6 it would have 8 banks and 12 macros, and the unit 96. The specification's cell bars are twice the planned counts (76,000 for the partition and 56,000 for the top's own logic).

Normal operation
================

Top
---

The top's units sit along the spine between the two rows of partitions, west to east in the order the data flows.

* The input stage has its port register and ``in_ready`` in the strip next to the pins, and a queue of three pairs in the spine. The port register loads on every transfer. ``in_ready`` is registered from a count of three credits at the pins. A transfer takes a credit, and the credit comes back through a register (``release_q``) one cycle after the issue takes the pair, so no path runs from the pins to the spine and back within a cycle. That register must sit in the spine beside the issue logic, so that its wire down to the pins has a whole cycle. A credit is used again three cycles after its transfer at the earliest, so three credits keep the port accepting a pair every cycle while the issue takes one every cycle. The issue reads the port register directly when the queue is empty. Every pair is also written into the queue with its bin mask and waits there if it is not taken. After reset a counter holds ``in_ready`` low until the partitions' table clear is over, so that no accepted triangle waits for it.
* The split registers sit with the register block, so the input stage keeps a registered copy of them next to the pins. Each box coordinate is compared with that copy one 4-bit nibble at a time before the port register, because a whole 16-bit compare does not fit behind the port's input delay. The port register holds the nibble results, and the issue cycle joins them into the bin mask.
* The issue stage keeps a credit counter for each partition's input FIFO. It issues a pair only when every partition that the pair hits has room, and a pair carrying an end of draw only when all eight have room. A full partition therefore stalls the unit only through its credits, and no stall signal has to cross the spine in one cycle. Credits come back through a register at the partition's pins and a second one at the counters, so the spine wire has a cycle to itself.
* The issue register drives one 192-bit broadcast bus along the spine to four spine registers, one per column, each fed straight from the issue register and shared by the column's two partitions. Every partition is then the same number of cycles from the issue stage.
* The merger has a stage at each column that takes the beat of the column's lower or upper partition, a choice registered at the grant. A chain of three registered 2:1 stages along the spine joins the columns from west to east and ends at the output FIFO (16 beats in two banks of eight that take beats in turn, and a head register at the pins that picks the bank holding the oldest beat). The head is split into two halves of 128 bits, each with its own clock gate and its own copies of the valid and occupied flags and of the bank bits, so that ``out_ready`` meets one enable amid each half of the output pins rather than one enable net along all of them (runs/top_output_head_halves.rst) in the east half of the spine, above the ``out_*`` pins. Grants are round-robin with the end-of-draw rule of the interface specification, and partition 0 comes first after reset. Beat credits from the output FIFO pace the granted partition. Grant and credit pulses leave through two registers, the second at the partition pins, and the column flags are registered once more before the grant logic. Every grant comes from a choice registered a cycle earlier, so an idle merger grants one cycle after it sees a request.
* The register block lives in the ``clk`` domain. The APB slave in the ``pclk`` domain reaches it through a four-phase request and acknowledge handshake. Each counter is held in four 8-bit segments with registered carries, because a 32-bit sum does not fit the period, and an access waits up to three cycles until no carry is pending.
* Every region of the spine (input stage, register block, split registers, issue, merger, output FIFO and each column) takes the synchronized main reset through its own register, to keep each load small. Each partition gets its reset through its column's register and one more register at its pins.

Partition
---------

The partition is the largest and hardest unit. A triangle passes these stages:

#. Input FIFO, 16 entries, which delivers up to two entries a cycle and returns credits to the top. The two oldest entries sit in front registers and the other 14 in a store behind them. The window reads only the front registers, so an entry that arrives into an empty FIFO waits one cycle there. The bank of each index is hashed as the entry is written.
#. Probe window. The window holds four triangles and refills its free slots every cycle. Duplicate indices in it, and in the triangles that left it in the cycle before, are merged so that one probe serves them. The bank is the low index bits with the top bank bit flipped by the parity of all the bits above, so a mesh whose row pitch is a power of two puts neighbouring rows in different banks. The entry address folds the upper index bits together in 6-bit fields.
#. Bank arbitration. The longest in-order prefix of pending probes whose banks are distinct (or whose index equals an earlier one's) issues, up to ``PROBE_LANES`` a cycle. Every probe carries the batch tag of its issue. Admission and the end-of-draw barrier act here.
#. Table read, one ``fakeregfile_64x64`` per bank.
#. Compare of 46 bits (valid, 13-bit tag, 32-bit index) against the entry read, the word written at the read edge and the word being written at the compare edge.
#. Allocation in order, up to two whole triangles a cycle, each after its last probe returns.
#. Write of the entries back to the banks (one a bank and cycle), the remapped triangle into the fill triangle buffer and the new indices into the fill vertex buffer, one write per macro a cycle through staging registers and registers at the macro pins.
#. Drain of a closed batch at one macro word a cycle, as header, vertex beats and triangle beats.

The probe loop (table read, compare against the entry and the in-flight inserts, and the update of the in-flight list) recurs every cycle in every bank and is the critical path of the partition.

The table is cleared after reset, before any probe issues, because the macros power up random. It is swept again each time the 13-bit batch tag enters the other half of its range. The sweep clears one entry of every bank a cycle for 64 cycles and takes the write port from any write-back, which is then dropped, while probes go on. An entry written before a sweep starts is gone before the tag has moved on by 4,096 batches, so none survives the 8,192 batches until its own tag comes round again, and no probe ever waits for a sweep.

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
     - 4
     - 32
     - 8.36 x 28.0
     - 936.3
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

A partition holds 8 macros of 5,453 um2 in all, and the unit 64. Each sits behind a wrapper in the RTL, and the testbench has its own behavioural model of each, because the kit ships no model for two of them and a wrong one for the register file. The timing views of all three are typical-only, so every figure that rests on them is an estimate, and the timer derates them by 10%.

Sizes
=====

Partition outline
-----------------

The plan sized the partition from about 38,000 cells (estimate). The floorplan stage now sizes it from the synthesized netlist. For the netlist of the placement trial in runs/placement_congestion.rst (40,220 cells), that stage reports 6,199 um2 of cells, 609 um2 more once the flip-flops become scan flip-flops, and 5,453 um2 of macros, so the partition needs

  6,199 + 609 + 5,453 = 12,261 um2, and at 62% utilization 12,261 / 0.62 = 19,776 um2.

Utilization here counts macro area with cell area against the whole core. The aspect ratio follows from the top (below). The unit is two rows of four with 10 um channels between the columns and around the edge and a 40 um spine, so its outline is 4w + 50 by 2h + 60 um. Held at 3.5:1,

  4w + 50 = 3.5 (2h + 60), so w = (7h + 160) / 4,

and w h = 19,776 gives 7h² + 160h − 79,104 = 0, so h = 95.5 um. On the 0.27 um row grid and the 0.432 um placement grid the core is **206.93 x 95.58 um** (62.0%), and the die, with its margins, 207.79 x 96.66 um. The stack of a vertex buffer and a triangle buffer under a band of port registers needs 94.4 um of height. The macros and their channels need 142.3 um of width and the 467 ports 157.6 um of edge. None of them sets the outline.

.. list-table:: Planned and measured counts
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure
     - Estimate
     - Measured
     - Run
   * - partition cells
     - 38,000
     - 41,243
     - runs/probe_lanes.rst (synthesis, 3 lanes)
   * - partition cells, placement netlist
     - 38,000
     - 40,220
     - runs/placement_congestion.rst
   * - partition cell area (um2)
     - 5,700
     - 6,199, and 6,808 with scan flip-flops
     - floorplan stage of runs/placement_congestion.rst
   * - partition flip-flops
     - 8,500
     - 8,328 at synthesis, 8,359 on the chain
     - runs/probe_lanes.rst, runs/placement_congestion.rst
   * - top cells (own logic)
     - 28,000
     - 18,748
     - runs/probe_lanes.rst
   * - top cell area (um2)
     - 4,200
     - not recorded
     -
   * - top flip-flops
     - 8,000
     - 8,725
     - runs/placement_congestion.rst
   * - unit cells
     - 330,000
     - 348,692
     - runs/probe_lanes.rst

Inside the partition
--------------------

In R0 the spine edge is north. The floorplan follows the data flow from the pins to the table and back to the drain. The placement trial in runs/placement_congestion.rst placed it as follows.

* One ping-pong side stands at each end, the vertex buffer at the south (outer) edge and the triangle buffer stacked above it, pins facing the centre. All macro pins sit on one edge, so the macros west of the centre are mirrored (MY). The triangle buffer starts 49.68 um above the core edge.
* The four table banks stand along the south edge between the two buffer columns, in two facing pairs that share a pin channel each, one bank of each pair mirrored. They stand 4.32 um (two placement grids) above the core's edge, over a corridor in which the rows are taken out: the long nets between the two ends of the partition, among them the vertex buffers' write data, pass under the banks there on M2 and M4 (runs/partition_bank_corridor.rst). The space between the columns goes to the pin channels in proportion to the live pins each one serves, 20.9 um beside each vertex buffer and 11.4 um in each bank pair.
* Partial blockages at 40% density over a 5.4 um band above the bank row and over each vertex buffer's channel keep room for the wires that leave the channels northward. They guide global placement and are removed before legalization.
* The probe, arbitration, compare and allocation logic fills the region above the banks toward the spine edge, placed at a target density of 0.60.
* Macros keep a halo of 1.08 um in x and 0.54 um in y.

The partition has 467 pins (202 in, 265 out). They stand on M5 along the spine edge, the triangle inputs and credits west of ``clk`` and the drain and events east of it, with ``clk`` at the centre of the edge. Routing uses M1 to M5. The supply grid uses M1 and M2 rails along the rows and M5 vertical straps 0.312 um wide every 5.4 um over the whole partition, joined to M2 by stacks one via wide, and the M5 straps are the supply pins. The top's drop check feeds each partition's current into these pins, and at 0.12 um most of the top's drop lay on them (runs/top_ir_partition_pins.rst). The macros' M4 supply bars are joined to the M5 straps that cross them. Sign-off read a static drop of 0.96% at the partition's M5 pins, within its 1.5% share (release build of commit 376404b).

Top outline
-----------

The top holds two rows of four partitions with 10.37 um channels (24 placement grids) between the columns and around the edge, and the spine between the rows. The upper row is mirrored (MX), so every partition's spine edge faces the spine.

* Width: the column pitch is 207.79 + 10.37 um, which the 0.432 um grid makes 218.16 um, so the width is 10.37 + 4 x 218.16 = 883.01 um.
* Height: 10.8 um below the lower row, 2 x 96.66 um of partitions, the 41.58 um spine and 10.37 um above, snapped to the 2.16 um grid, gives 257.04 um.
* Ratio 883.01 / 257.04 = 3.44, long edge south. Area 226,970 um2.

The top's own 18,748 cells (runs/probe_lanes.rst) fill only a small part of the spine's 862 x 41.58 um, so the spine height is set by its horizontal wiring, not its cells. The top is placed at a target density of 0.50.

Spine height
------------

The floorplan sizes the spine for every signal input of a partition once (the broadcast and the drain control) and every signal output twice (the drain's way into its column stage and along the chain).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Wires
     - Count
   * - partition inputs (``tri_valid``, ``tri_index``, ``tri_end``, ``drn_grant``, ``drn_credit``)
     - 198
   * - partition outputs (``tri_credit``, ``drn_*``, ``evt_*``), twice
     - 528
   * - total
     - 726

The long horizontal runs use M4 (48 nm pitch, 20.8 tracks/um) and M6 (64 nm, 15.6 tracks/um). M2 is left to the spine's cells. We plan on half of the tracks of both layers, because the rest serve the spine's own cells, the M6 power straps and the H-tree, so

  0.5 x (20.8 + 15.6) = 18.2 tracks/um, and 726 / 18.2 = 39.8 um.

On the 2.16 um grid (eight rows) that is 41.04 um, and 41.58 um once the upper row is placed on its grid. In the placement trial the spine was never congested. With 25% of every layer kept back, its worst edges were 0 to 4 tracks over the reserve, each next to free physical tracks (runs/placement_congestion.rst).

Pins and bus corridors
----------------------

The two wide ports stand on the south edge on M7 in the neighbours' pin order, written bit by bit in the pin files: ``in_*`` (386 pins) under the two western partitions and ``out_*`` (259 pins) under the two eastern ones. ``clk`` is on M7 in the middle of the centre channel. APB, scan and ``rst_n`` (103 pins) stand on M6 on the west edge at the end of the spine.

The logic of the wide ports sits in the spine, and no buffer fits over a partition. The registers that drive ``in_ready`` and the ``out_*`` pins, with the gates between them and the pins, are therefore placed in the strip below the lower row, each under its own half of the south edge. Their long wire to the spine then lies in the cycle before, where a full period is free. The wide buses are to run north on M7 over the lower row, whose partitions use only M1 to M5.

Top power grid
--------------

The top's grid uses M6 to M9, with M8 and M9 for power only, and is fed over its M9 straps. M6 straps cross the partitions and drop onto their M5 supply pins. The buses and the clock use M6 and M7, so the straps on those layers leave the bus corridors and the H-tree free. The spine's cells take their rails from M1 and M2 stitched to M6 through M5 straps every 2.7 um, since clock buffers bunched in the channel mouths drew 17.1 mV along the rails with straps every 5.4 um (runs/top_grid_channel_mouths.rst).

A partition draws its supply along the M6 straps between two M7 straps, so the M7 pitch sets most of the top's drop. The M7 pairs stand every twentieth of the column pitch (about 11 um) and take about 10% of the M7 tracks over the lower row. M8 straps are 2.0 um wide every 10.8 um and M9 straps 2.0 um every 21.6 um, as dense as their spacing rule allows (commit c871334, runs/top_grid_ir.rst).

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

The crossings between ``clk`` and ``pclk`` pass only through the request and acknowledge handshake (two-stage synchronizers) and the data held steady under it. They are bounded by a maximum delay of 741 ps ignoring clock latency, with hold set false, because the synchronizers take the request and acknowledge and the data is stable for at least two cycles of the receiving clock when it is sampled. The reset pins are asynchronous inputs and get the same bound, into their synchronizers and through the synchronizers' clear to ``in_ready``, ``out_valid`` and ``pready``. A synchronizer's output falls without a clock edge. In the ``clk`` domain it reaches only the port gates and the region reset registers, each of which is the first stage of a synchronizer for that fall. In the ``pclk`` domain both reset views reach the APB slave's flip-flops only through a two-stage synchronizer, so that no edge can split the slave's state from its request and the request from its fields.

Clock tree
----------

The main clock uses an H-tree from the ``clk`` pin to a tap at each partition's clock pin.

* The trunk runs north on M7 over the centre channel (between partitions 1 and 2) from the south-centre pin to the spine centre, about 128 um.
* M6 carries it along the spine to the quarter points (x about 223 and 660, 218 um each way), then to the column centres (x about 114, 332, 551 and 769, 109 um each way).
* M7 drops about 21 um from each column node to the clock pins of the two partitions at the spine edges.

Every branch has the same length, layers and buffers, about 476 um from the pin to a tap on the as-built outline. The routed tree of commit 52515c9 has five buffers from the pin to each tap, with taps 11.4 ps apart and the unit at 553 ps of insertion at SS (runs/first_gds.rst). The top's own flip-flops hang off the column nodes through trees built to the partitions' insertion delay, so that port registers on both sides of a partition boundary see nearly the same clock.

A clock gate is clocked ahead of its registers by the depth of the tree below it, and its enable path loses that much. In the partition a gate ahead of more than 64 registers is therefore split into clones of at most 32, and at the top a gate ahead of more than 32 into clones of at most 16, each at the centre of its registers. Every gate gets a cell sized for its load, and the top's gates are SLVT for their shorter enable setup. At the top the chains of buffers that delay each gate's registers to the partitions' insertion are sized on global routes, because the placement estimate made the long trees along the pins about 90 ps slower than their routes (runs/top_clock_gates.rst). Routed and extracted, the same trees came out up to 90 ps faster than the global-route estimate, so the ECO stage sizes the chains once more on the extraction, and gives a gate whose enable still misses setup one buffer more where its registers have room (runs/top_clock_balance.rst).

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
   * - 46-bit compare against the entry read and the two words being written
     - 110
   * - select of the hit slot among the three words
     - 40
   * - decode of the flight number to the in-flight queue entry
     - 60
   * - setup, 22 ps uncertainty and 5% OCV
     - 90
   * - total
     - 540

The loop leaves about 200 ps of the 741 ps period. That margin also has to cover skew between a bank's clock pin and the capture flip-flops (up to 60 ps) and the wire from the banks to the compare logic, which is why the banks face the probe logic across a short distance. The placed partition meets setup with +19.5 ps before the clock tree (runs/placement_congestion.rst).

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

The scan ports are set false in ``func``, where ``scan_en`` is held low and they carry nothing, and get 5 ns in ``shift``. The triangle port's register and ``in_ready`` are placed in the strip below the lower row, next to their pins, so the 441 ps left on the port covers the wire from the pin and the nibble compares. The output port is driven from registers placed in the strip below the lower row, next to its pins.

Every partition port apart from ``clk`` and ``scan_en`` is driven by a flip-flop and captured by a flip-flop next to its pin, so each side needs only clock to output, or setup, and a short wire. The top's side also holds the spine wire from its column register to the pin, so it gets 445 ps (60% of the period), and the partition keeps 296 ps for a flip-flop, a pin buffer and the 22 ps uncertainty. ``scan_en`` is constant in each mode, set by case analysis, and carries no timed path.

.. list-table:: Partition port budgets (to be confirmed by flat timing)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - all signal ports, ``func`` and ``shift``
     - min 0, max 445
     - min 0, max 445
   * - ``scan_in``, ``scan_out``
     - min 0, max 5,000 in ``shift``, false in ``func``
     - min 0, max 5,000 in ``shift``, false in ``func``

The top is timed with the placed partition's timing model in place of the partition, so every top figure from the layout runs is an estimate until flat timing across both levels has run (runs/placement_congestion.rst). The placement trial timed the chain ports in ``func`` against a 10 ps budget, and its worst top paths were those, which the constraints now set false in ``func``. Without them the top's placed setup slack was −159.9 ps, which is still open.

Latency
-------

The table counts the registers a triangle passes after the edge that transfers it at ``in_*``, which also loads the port register with the split compares.

.. list-table:: Latency from the input transfer edge to the triangle-buffer write
   :header-rows: 1
   :widths: 70 15

   * - Stage (register loaded at the end of the cycle)
     - Cycles
   * - bin mask and credit check from the port register (issue register)
     - 1
   * - spine register of the column
     - 1
   * - partition input register
     - 1
   * - input FIFO front register
     - 1
   * - window slot
     - 1
   * - arbitration and read address (table read)
     - 1
   * - compare (in-flight queue entry)
     - 1
   * - allocation (output register to the batch side)
     - 1
   * - write staging (triangle buffer pin register)
     - 1
   * - triangle buffer write
     - 1
   * - total, one triangle into an idle unit
     - 10

A triangle with two probes in one bank needs one more arbitration cycle (11), and one whose three probes fall in one bank needs two more, which gives 12 against the specification's 12. The worst case therefore meets the limit with no margin. The FIFO front register cost the cycle that took the figure from 11 to 12, and it keeps the pin registers and the FIFO's own multiplexers out of the window's compares. Two triangles of one beat on one bank count as contention. Every partition is the same distance from the issue register, so the figure holds for the farthest one. It holds for the first triangle after reset too, because ``in_ready`` stays low until the table clear is over, and for one after a tag wrap, because the sweep holds no probe. The latency check (``tests/latency/run.sh``) measures it for 40 index triples in each partition and passes on the RTL of commit a8f9ce6 with the later partition timing changes.

Throughput
----------

The goal is ``PROBE_LANES``/4 triangles a cycle on the workload of the interface specification, 0.75 at 3 lanes and 1.5 at 6. That workload is a regular mesh of 8 x 8 pixel quads in strip order with the reset splits (bins 1024 x 1024 pixels), and its strips run through one bin after another, so for stretches of 256 triangles a single partition takes the whole input rate.

.. list-table:: Workload run (``+test=workload``)
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - triangles per 1000 cycles
     - 1566
     - testbench workload run, 3 lanes, RTL of commit 50f19e8
   * - goal at 3 lanes
     - 750
     -
   * - bins per triangle
     - 1.037
     - same run
   * - vertices per triangle on the stream
     - 0.943
     - same run
   * - triangles per 1000 cycles at 3 to 6 lanes
     - 1599 at every count
     - runs/probe_lanes.rst (earlier RTL)

The figure is the same at every lane count, because on this mesh the stream is the limit, not the probes.

* Stream. A drain takes 1 + V/8 + T/2 cycles, because the triangle buffer yields two triangles a word and the drain reads one word a cycle. The strips are 512 quads long, so the row that a strip shares with the one before it has left the table by the time it is probed again, and a batch carries about 0.94 vertices a triangle. A batch of T = 512 then has V of about 480 and drains in about 1 + 60 + 256 = 317 cycles. The next grant goes out only when the last beat of the current batch has been counted at the top, and the grant and its first credit then pass two registers out, the partition's input register and the drain's read pipeline, whose read registers beside the macros and relay register add two cycles. By the registers of the RTL, the next batch's header reaches its column stage twelve cycles after the last beat of the batch before, so eleven cycles carry no beat. One stream serves all eight partitions and carries 512 / 328 = 1.56 triangle-bins a cycle, or 1.50 triangles a cycle at 1.037 bins a triangle. The measured figure lies a little above this, because the partitions still hold closed batches when the last beat is accepted. The margin on the goal at 3 lanes is about a factor of two. At 6 lanes the goal would be 1500, and the earlier RTL reached 1599 there (runs/probe_lanes.rst), a margin of about 7%.
* Partition. The plan estimated two distinct probes a strip triangle and about 1.06 triangles a cycle at 3 lanes. On this mesh every strip triangle shares two indices with the triangles just ahead of it in the window, which merges them, so it needs about one probe. One partition takes the whole input for stretches of 256 triangles with only 16 FIFO entries to buffer it, so the measured 1566 shows that a partition keeps up with the stream's rate at 3 lanes.
* Input FIFO credits. The credit loop, counted in the RTL from the cycle of an issue decision to the cycle in which the returned credit can be used again, is 9 cycles: issue register, spine register, partition input register, FIFO front register (the window takes the entry in that cycle), the FIFO's credit register, the partition's output register, the top's pin register, the return register and the counter. The 16 entries therefore carry 16 / 9 = 1.8 entries a cycle into one partition, not the full two of the port. This lies above the goal, and on the workload the stream limits first.
* Output FIFO credits. By the registers of the RTL, the loop from a credit to the beat leaving the FIFO's storage is 14 to 16 cycles, depending on the column, within the 16 beats, so vertex beats drain at one a cycle.

A workload with strips short enough for the shared row to stay in the table would carry fewer vertices a triangle and drain faster. A workload with more triangles crossing a split carries more triangle-bins through the same stream. The run that counts is the testbench's workload run, which prints the figure, the lane count, the mean bins per triangle and the vertices per triangle.

IR drop
=======

The specification's 3% static drop per rail is shared, 1.5% inside the partition and 1.5% at the top, because the drops of the two levels add. Macro power is taken as 2 mW per ``fakeregfile_64x64``, 3 mW per ``fakeram_256x64`` and 5 mW per ``fakeram7_64x256``, so 24 mW per partition for its 8 macros (estimates). Cell power comes from the activity of the workload run. The partition grid is sized so that its M5 pins see at most 1.5%, and the top grid so that the partitions' M5 pins are within 1.5% of the M9 feed.

Scan
====

Resets are synchronous everywhere except in the reset synchronizers' own stages, because the kit's scan flip-flops have no asynchronous reset. Those stages are non-scan flip-flops kept off the chains, and their output is held inactive while ``scan_en`` is high. Clock gates take ``scan_en`` on their test pin.

There are nine chains. Chain k (0 to 7) runs through a segment of the top and then partition k's single chain. Chain 8 holds the ``pclk`` flip-flops. Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement. Once the top's clock tree is built, each chain's top segment is stitched again with the same flip-flops, so that those on one clock leaf follow each other. A link between two leaves sees their skew in shift mode and needs hold buffers, and the second stitch keeps the top's hold buffers inside the 7% of cell area (runs/top_scan_leaf_order.rst). The eight stages of the four reset synchronizers stay off the chains.

.. list-table:: Chains as stitched in the placement trial (runs/placement_congestion.rst)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chain
     - Top flip-flops
     - Partition flip-flops
     - Total
   * - 0 to 4
     - 1,090
     - 8,359
     - 9,449
   * - 5 to 7
     - 1,091
     - 8,359
     - 9,450
   * - 8 (``pclk``)
     - 66
     - 0
     - 66

A load of 9,450 bits takes about 95 us at 10 ns. The ``clk`` flip-flops of the top crowd the east half of the spine, so equal segments run the western chains past their own column. Chain crossings of the partition boundary are timed in ``shift`` like any other path and are to be fixed for hold by buffers.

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
     - spine buses, H-tree along the spine, horizontal straps, west pins
   * - M7
     -
     - wide-bus corridors, H-tree trunk and drops, vertical straps, south pins
   * - M8, M9
     -
     - power only, fed over M9

Own checks
==========

Beside the sign-off command, the project runs its own scripts for flat timing across both levels (func and shift, SS and FF, extracted parasitics), H-tree tap spread, insertion delay and skew, hold-buffer area, SLVT share, utilization and channel width, pin sides and macro orientation, latency, scan shift through every chain, and a four-state simulation showing that no control output is unknown after reset.

``make signoff`` runs all of them after the sign-off command. The latency check passes with a worst case of 12 cycles at the limit of 12. Each target that is not met stands in the pending list with its figure, and the README lists them.
