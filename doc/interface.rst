=======================
Karisimbi-VSU interface
=======================

Karisimbi-VSU removes duplicate vertices per coarse bin. The render target is cut into a 4x2 grid of bins. The top (``vsu_top``) takes two triangle slots a cycle from primitive assembly, works out which bins each triangle touches and sends the slot, in submission order, to the partition of every bin it hits. Each of the eight partitions (``vsu_partition``, instances ``u_part_0`` to ``u_part_7``, instance k owns bin k) looks the three vertex indices up in a hashed vertex table, gives new vertices a 9-bit local slot and writes the remapped triangle and the new indices into a batch. A merger at the top sends closed batches, one whole batch at a time, on a 256-bit stream to the bin-stream writer. Configuration and counters sit behind APB.

This note gives what is seen at the ports and registers. Timing, floorplan and sizes are in the plan. All sizes below use the package ``vsu_pkg`` with the values the design is built with.

.. list-table:: Package constants
   :header-rows: 1
   :widths: 30 15 55

   * - Constant
     - Value
     - Meaning
   * - ``PROBE_LANES``
     - 3
     - probes issued per cycle and partition at most (the statement of work accepts 3 to 6)
   * - ``TABLE_BANKS``
     - 4
     - ``2**$clog2(PROBE_LANES+1)``, so 4 for 3 lanes and 8 for 4 to 6 lanes
   * - ``TABLE_ENTRIES``
     - 64
     - entries per bank
   * - ``TAG_BITS``
     - 13
     - batch tag width in the table
   * - ``BATCH_VERTICES``, ``BATCH_TRIANGLES``
     - 512, 512
     - batch limits
   * - ``INPUT_FIFO_DEPTH``
     - 16
     - partition input FIFO entries, and the top's credit count per partition after reset
   * - ``OUTPUT_FIFO_DEPTH``
     - 16
     - beats in the top's output FIFO

``PROBE_LANES`` is a package constant and is never overridden at an instance, because the top instantiates the hardened partition as it is. The ``ID`` register returns it. With 4 banks a partition holds 8 macros and the unit 64. At 6 lanes a partition would hold 8 banks and 12 macros, and the unit 96.

Clocks and resets
=================

The unit has two clock domains. ``clk`` (741 ps) runs the data path, the configuration registers and the counters. ``pclk`` (10 ns, asynchronous to ``clk``) runs only the APB slave. In shift mode (``scan_en`` high) both clocks run at 10 ns.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low. Each is asserted asynchronously and released synchronously by a two-stage synchronizer in its own domain, whose output is forced inactive while ``scan_en`` is high. A third synchronizer of the same kind brings ``rst_n`` into the ``pclk`` domain for the APB slave, and a fourth, beside the ``out_*`` pins, gates ``out_valid``. All other flip-flops reset synchronously. A synchronizer's output falls as soon as its pin does, between clock edges, so the APB slave's flip-flops take both of its reset views through two more stages, and only ``pready`` takes the APB reset directly.

Only the gates on ``in_ready`` and ``out_valid`` take the main synchronizer's output directly. Every region of the spine takes it through a reset register of its own, so the top's logic enters and leaves reset one cycle after the synchronizer. Each partition's ``rst_n`` comes from its column's reset register through one more register, and the partition registers it again at its pin. A partition's logic therefore enters and leaves reset three cycles after the synchronizer, two cycles after the top's logic.

We assume that ``clk`` runs whenever ``pclk`` runs. In functional mode the ``clk`` period is at most a sixth of the ``pclk`` period (741 ps against 10 ns). ``rst_n`` must be held low for at least four ``pclk`` cycles, so that the APB side sees every reset of the main domain, and ``presetn`` for at least two ``pclk`` cycles.

Top ports
=========

All ports are on the south edge (data and clock) or the west edge (APB, scan, ``rst_n``). The two wide ports follow the pin files, bit by bit.

.. list-table:: ``vsu_top`` ports
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Domain
     - Description
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - a slot pair is offered
   * - ``in_ready``
     - out
     - 1
     - clk
     - registered, forced low while the main domain is in reset
   * - ``in_data``
     - in
     - 384
     - clk
     - two triangle slots, slot s in ``in_data[192*s +: 192]``, slot 0 older
   * - ``out_valid``
     - out
     - 1
     - clk
     - a stream beat is offered, forced low while the main domain is in reset
   * - ``out_ready``
     - in
     - 1
     - clk
     - the writer takes the beat
   * - ``out_data``
     - out
     - 256
     - clk
     - stream beat
   * - ``out_last``
     - out
     - 1
     - clk
     - last beat of a batch
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, valid in the completing cycle of a read
   * - ``pready``
     - out
     - 1
     - pclk
     - forced low while the APB domain is in reset
   * - ``pslverr``
     - out
     - 1
     - pclk
     - valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - shift mode, held low in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs

Both wide ports are valid/ready ports in the usual sense. A transfer happens at a ``clk`` edge where valid and ready are both high. The unit holds ``out_valid``, ``out_data`` and ``out_last`` steady from the cycle ``out_valid`` rises until the beat is taken. The source holds ``in_valid`` and ``in_data`` steady from the cycle ``in_valid`` rises until the transfer. ``in_ready`` may fall without a transfer and does not depend on ``in_valid`` in the same cycle.

In the RTL, ``scan_in[k]`` goes to ``u_part_k.scan_in`` and ``u_part_k.scan_out`` to ``scan_out[k]`` for k from 0 to 7, and ``scan_out[8]`` and the partitions' own ``scan_out`` are tied low. Scan insertion builds the nine chains, stitched by location after global placement, and replaces these ties. Chain k runs through a top segment and partition k. Chain 8 holds the ``pclk`` flip-flops. The scan ports are timed only in shift (5 ns budgets) and are false paths in func.

Triangle slot
-------------

.. list-table:: Slot format (bits of one 192-bit slot)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``index0``
     - global vertex index of the first vertex
   * - 63:32
     - ``index1``
     - second vertex
   * - 95:64
     - ``index2``
     - third vertex
   * - 111:96
     - ``x_min``
     - bounding box, unsigned pixels, inclusive
   * - 127:112
     - ``y_min``
     -
   * - 143:128
     - ``x_max``
     -
   * - 159:144
     - ``y_max``
     -
   * - 160
     - ``valid``
     - the slot holds a triangle
   * - 161
     - ``end_of_draw``
     - the draw ends after this slot
   * - 191:162
     - reserved
     - ignored

Slot 0 is processed before slot 1. An end bit on a valid slot follows that slot's triangle. On an empty slot it stands alone. An accepted beat with no valid slot and no end bit is dropped and changes nothing but the input counters. The indices and box of an empty slot are ignored.

A triangle may repeat an index (a degenerate triangle). The repeated index normally takes one slot, so for example (a, a, b) may come out as slots (s, s, s+1). A triangle that a close forces to all misses takes three slots, (s, s+1, s+2), with the index a stored twice.

Binning
-------

The bins are set by four registers, ``SPLIT_X0``, ``SPLIT_X1``, ``SPLIT_X2`` and ``SPLIT_Y``, which are meant to ascend. For a coordinate:

* col(x) = (x >= ``SPLIT_X0``) + (x >= ``SPLIT_X1``) + (x >= ``SPLIT_X2``), from 0 to 3
* row(y) = (y >= ``SPLIT_Y``), 0 or 1

Column c is hit when c equals col(``x_min``), or when col(``x_min``) < c <= col(``x_max``). Rows follow the same rule with ``y_min`` and ``y_max``. The triangle goes to every bin k = c + 4r with c and r both hit. A box whose maximum lies below its minimum hits only the column (or row) of its minimum. A coordinate beyond the outer splits falls in the outer bins, so every valid triangle hits at least one bin. The formulas hold whatever the split values are, in any order.

The input stage's port register holds the compares of the box against a copy of the split registers kept at the input stage, and the issue cycle forms the bin mask from them.

Bin k covers column k mod 4 and row k div 4. Partitions 0 to 3 form the lower (south) row, west to east, and partitions 4 to 7 the upper row. With the reset splits a bin is 1024 x 1024 pixels.

Partition ports
===============

Every partition port is on the edge facing the spine. Every port apart from ``clk`` and ``scan_en`` is driven from a flip-flop and captured in a flip-flop next to its pin on both sides, so no combinational path crosses a partition boundary. ``scan_en`` is held constant in each mode.

.. list-table:: ``vsu_partition`` ports
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - main clock, pin at the centre of the spine edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the column's reset register, registered again at the pin
   * - ``scan_en``
     - in
     - 1
     - held low in functional mode, drives the clock gates' test pins
   * - ``scan_in``
     - in
     - 1
     - chain input, unused in the RTL
   * - ``scan_out``
     - out
     - 1
     - chain output, tied low in the RTL
   * - ``tri_valid``
     - in
     - 2
     - bit s: slot s holds a triangle for this partition
   * - ``tri_index``
     - in
     - 192
     - slot s indices in ``[96*s +: 96]``, ``index0`` lowest, meaningful only with ``tri_valid``
   * - ``tri_end``
     - in
     - 2
     - bit s: the draw ends after slot s, broadcast to all eight partitions
   * - ``tri_credit``
     - out
     - 2
     - number (0 to 2) of input FIFO entries freed this cycle
   * - ``drn_request``
     - out
     - 1
     - level, the older closed batch has been written in full and waits for a grant
   * - ``drn_request_end``
     - out
     - 1
     - level, valid with ``drn_request``, the waiting batch carries the end-of-draw flag
   * - ``drn_grant``
     - in
     - 1
     - one-cycle pulse, start draining the waiting batch
   * - ``drn_credit``
     - in
     - 1
     - one-cycle pulse, permission to send one more beat
   * - ``drn_valid``
     - out
     - 1
     - a beat is sent this cycle
   * - ``drn_data``
     - out
     - 256
     - beat, in the stream format with the bin field zero, not reset and meaningful only with ``drn_valid``
   * - ``drn_last``
     - out
     - 1
     - last beat of the batch
   * - ``evt_close``
     - out
     - 1
     - high for one cycle for each batch closed, two closes in one cycle give two cycles in a row
   * - ``evt_stall``
     - out
     - 1
     - high for a cycle in which admission holds a triangle of the window and no older probe of the window is blocked (a table clear or the end-of-draw barrier does not raise it)

``tri_valid`` is set per partition from the bin mask, and ``tri_end`` is the same in all eight. ``tri_index`` comes from one spine register per column, which the column's two partitions share. It is loaded only when a slot of the pair is valid for one of them, and a partition takes it only with ``tri_valid``. While a partition is in reset its outputs other than ``drn_data`` are low. ``evt_close`` and ``evt_stall`` follow their events by one and two cycles.

Input FIFO and credits
----------------------

Every slot with ``tri_valid`` or ``tri_end`` set takes one entry of the partition's input FIFO. A valid slot with an end bit takes one entry, which holds both. An end bit on a slot without a triangle for this partition makes an entry that holds only the end.

The top keeps a credit counter for each partition, set to ``INPUT_FIFO_DEPTH`` by reset. A pair needs, in partition k, one entry for each slot with ``tri_valid`` or ``tri_end`` set for k. The top issues a pair without end bits only when every partition it hits has credit for its entries. It issues a pair with any end bit only when all eight have credit for theirs. Issue is in order, so a pair that waits holds every pair behind it, and ``in_ready`` falls once the input stage holds three pairs. A pair leaves that count one cycle after it is issued.

A partition reports freed entries on ``tri_credit`` as a binary count, at most two a cycle. An entry is freed when the window takes it. The window reads only the FIFO's two front registers, so an entry that arrives into an empty FIFO is taken one cycle after its pin register at the earliest. The FIFO stops freeing entries while the window cannot take them, which is how admission, the end-of-draw barrier and a table clear hold the top.

Drain protocol
--------------

A partition raises ``drn_request`` once the older of its closed batches has been written in full to its buffers, with ``drn_request_end`` set if that batch carries the end-of-draw flag. The top answers with a ``drn_grant`` pulse. The partition samples the grant in its input register. From the next cycle ``drn_request`` and ``drn_request_end`` are low, and they stay low while the drain is active. If the other buffer holds a closed batch by then, ``drn_request`` rises for it in the cycle after ``drn_last``.

The drain is active from the cycle after the partition samples the grant to the cycle in which it sends ``drn_last``. Beats are paced by credits. The partition keeps a beat credit count, which is zero outside a drain. Each ``drn_credit`` pulse sampled while the drain is active raises it by one. A credit sampled in the same cycle as the grant, or while no drain is active, is dropped. The partition starts a beat only while its count is above zero and takes one credit as it starts it, so it sends no more beats than it has received credits since the grant. Credits left when ``drn_last`` is sent are dropped.

The top grants one partition at a time and sends credits only to the granted partition, from a pool that counts free entries of its output FIFO. It issues the next grant, to any partition, only after the last beat of the current batch has reached its column stage and been counted, and it chooses that grant while the batch drains. The top never sends a credit in the cycle of a grant. It keeps sending credits until it sees the last beat, so a few credits reach the partition after its drain has ended. The partition drops them, and the top returns every credit the batch did not use to its pool when the last beat arrives. The top ignores a partition's ``drn_request`` for eight cycles after granting it, which covers the round trip of the grant and the request. A grant to a partition with no waiting batch is therefore never issued by the top, and the partition ignores one.

Within a drain the partition reads one macro word a cycle, so a vertex beat can be sent every cycle and a triangle beat every fourth cycle. ``drn_valid`` may therefore be low between beats of one batch.

Batches
=======

A partition fills one batch at a time in its fill buffer (one vertex-index buffer and one triangle buffer), while the other buffer of the ping-pong pair may hold a closed batch that waits for the merger or drains. Each batch has a 13-bit tag in the vertex table and a 16-bit batch number on the stream.

Triangles are allocated in submission order, one whole triangle at a time, after the last probe of the triangle has returned. A vertex that misses gets the next free slot, and a vertex that hits keeps the slot found in the table. The misses of one triangle get their slots in the order ``index0``, ``index1``, ``index2``, and of two triangles allocated together, the older goes first. Slots therefore run 0, 1, 2 and on in the order of first miss, and every slot of every triangle lies below the batch's vertex count.

The rules that a checker can rely on are:

* A batch closes before the triangle that would take it past 512 vertices (its own misses counted in the current batch) or that would be its 513th triangle. That triangle opens the next batch.
* In the new batch every vertex of the triangle that caused the close is a miss, and so is every vertex of every later triangle whose probes had already issued, whatever the table, the window merge or the in-flight compare returned. Their table entries are written again with the new tag, as far as each bank's one write a cycle allows.
* A batch closed by a limit therefore has T = 512 or V >= 510. Only a batch with the end-of-draw flag can be smaller.
* Looking a triangle's three slots up in its batch's vertex list gives back its three global indices.
* Batches of one bin come out in order, and triangles within them in submission order.
* A vertex may appear more than once in a batch. A hash collision overwrites a table entry, a bank takes only one table write a cycle, and a probe sees an insert only if it is written no later than one cycle after the probe's read. In each case the table misses a vertex that the batch already holds, and the duplicate costs bandwidth only.

The batch number of a bin counts closed batches from 0 after ``rst_n``, header-only batches included, and wraps at 2^16. The tag counts batches in the partition and wraps at 2^13. After reset the table is cleared, which takes 64 cycles, and no probe issues during that clear. Each time the tag enters the other half of its range (at 4096 and at the wrap to 0) the table is swept: every entry is cleared over 64 cycles while probes go on. A write-back that meets the sweep in its bank is dropped, so the vertex can come again later as a duplicate. No entry therefore lives to see its own tag come round.

End of draw
-----------

An end of draw closes the open batch of every partition after the triangles ahead of it and sets the end-of-draw flag in its header. A partition whose open batch is empty at that point sends a header-only batch with the flag set. The writer therefore sees exactly eight flagged batches per draw, one per bin, and no batch of the next draw before the last of them.

An end of draw is a barrier at bank arbitration. Once an end reaches arbitration, no probe or end behind it issues until the end has been allocated and a fill buffer is open again. Without the barrier a triangle behind the end could reach allocation with no free buffer, because admission counts only vertices and triangles. The case is written out in the table of meeting requests below.

Admission
---------

While the other buffer is busy (closed and waiting, or draining), the probes of a triangle issue only if the open batch can hold that triangle together with every triangle already past arbitration, each counted as three new vertices and one triangle. The limit is registered, so it keeps a further margin of six triangles and 18 vertices for what one cycle can add. Otherwise the window waits and the input FIFO stops freeing entries. As a result a limit close happens only when the other buffer is free, and the triangle that closes the batch always finds a buffer to open.

Stream format
=============

Every batch goes out as one header beat, then ceil(V/8) vertex beats, then ceil(T/8) triangle beats, with ``out_last`` on the last beat. Batches never interleave. Lanes that carry nothing, and all reserved bits, are zero.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - bin
     - set by the merger, the partition sends zero here
   * - 7:3
     - reserved
     - zero
   * - 23:8
     - batch number
     - per bin, from 0 after reset, wraps
   * - 33:24
     - V
     - vertex count, 0 to 512
   * - 43:34
     - T
     - triangle count, 0 to 512
   * - 44
     - end of draw
     - the last batch of this bin for the draw
   * - 255:45
     - reserved
     - zero

Vertex slot i is in beat 1 + i/8 at bits ``[32*(i%8) +: 32]`` and holds the global index. Triangle j of the batch (in submission order) is in beat 1 + ceil(V/8) + j/8, lane t = j%8 at bits ``[32*t +: 32]``, coded as ``{5'b0, slot2, slot1, slot0}`` with ``slot0`` in the low 9 bits. A header-only batch (V = T = 0) exists only with the end flag.

Merger order
------------

The merger grants round-robin among partitions that request, starting after the last one granted (partition 0 first after reset). The order of batches from different bins is otherwise free, except for draws. Once any partition requests with ``drn_request_end``, the merger grants only partitions whose flagged batch of the current draw has not yet drained, until all eight flagged batches of the draw are sent. Then normal arbitration resumes with the next draw. No separate end beat is sent. Two ends in a row give two rounds of eight flagged batches, the second all header-only unless triangles came between them.

Registers
=========

The port is APB3, so it has no ``pprot`` or ``pstrb``. The slave lives in the ``pclk`` domain. The registers and counters live in the ``clk`` domain with the logic they control. An access is passed to the ``clk`` side by a four-phase request and acknowledge handshake, and ``pready`` stays low until the ``clk`` side has done it.

Every access has at least one wait state. With the APB domain out of reset and ``clk`` at 741 ps, ``pready`` is high in one of the first ten cycles of the access phase. The bound includes the return to idle of the handshake before it and up to three ``clk`` cycles that the ``clk`` side waits for a counter carry (see below). It also holds for an access answered with ``pslverr``. ``pslverr`` is low except in the cases under reset below, and ``prdata`` is zero whenever ``pslverr`` is high. Between accesses ``prdata`` holds the read data of the last access to complete (zero after a write), and ``presetn`` sets it to zero. A read ignores ``pwdata``. Unmapped addresses read 0 and ignore writes, without error. Address bits 1:0 are ignored. A write to a read-only register is ignored without error. A read returns the value at the moment the ``clk`` side performs it.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 17 7 15 52

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5653_0103
     - [31:16] 0x5653, [15:8] version 1, [7:0] ``PROBE_LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``COUNTER_CLEAR``, writing 1 clears every counter, reads 0. Other bits read 0.
   * - 0x010
     - ``SPLIT_X0``
     - RW
     - 1024
     - [15:0] first x split
   * - 0x014
     - ``SPLIT_X1``
     - RW
     - 2048
     - [15:0] second x split
   * - 0x018
     - ``SPLIT_X2``
     - RW
     - 3072
     - [15:0] third x split
   * - 0x01C
     - ``SPLIT_Y``
     - RW
     - 1024
     - [15:0] y split
   * - 0x100
     - ``TRIANGLES_IN``
     - RO
     - 0
     - valid slots accepted at the input port
   * - 0x104
     - ``DRAWS_IN``
     - RO
     - 0
     - end-of-draw bits accepted at the input port
   * - 0x108
     - ``BATCHES_OUT``
     - RO
     - 0
     - batches sent on the stream (beats taken with ``out_last``)
   * - 0x10C
     - ``BEATS_OUT``
     - RO
     - 0
     - beats taken on the stream
   * - 0x110
     - ``INPUT_STALLS``
     - RO
     - 0
     - cycles with ``in_valid`` high and ``in_ready`` low
   * - 0x114
     - ``BATCH_CLOSES``
     - RO
     - 0
     - ``evt_close`` pulses summed over all partitions
   * - 0x118
     - ``ADMIT_STALLS``
     - RO
     - 0
     - cycles in which any partition's ``evt_stall`` is high

Counters are 32 bits wide and wrap. Each is held in four 8-bit segments, and a segment takes the carry of the one below it a cycle late. The ``clk`` side performs an access only in a cycle with no carry pending, so a read never sees a torn value. Upper bits of the split registers read 0.

A counter sees its events a few cycles late. It counts an event at ``in_*`` or ``out_*`` one or two cycles after the transfer, and an ``evt_close`` or ``evt_stall`` pulse five cycles after the partition drives it. ``COUNTER_CLEAR`` clears the counters one cycle after the write is performed, and an event that reaches a counter in that cycle is lost. An event within a few cycles of the clear can therefore fall on either side of it or be lost. Software clears the counters with the unit idle. The unit is idle once the writer has taken the eighth flagged batch of the last end of draw and no pair has been offered since. After ``rst_n`` rises, ``INPUT_STALLS`` counts the stall cycles from the one that ends at the fourth ``clk`` edge, so it reads three cycles less than a count taken at the pins from the rise of ``rst_n`` while ``in_valid`` is high.

A split register written while triangles are in flight takes effect from one beat on, no later than the first beat accepted after the write completes, because the input stage compares against its own registered copy. Each beat is binned with either the old or the new value of each split. Software writes the splits between draws with the unit idle.

Memories
========

Each macro sits behind a wrapper in the RTL (instance ``u_macro`` inside it) and has its own behavioural model in the testbench. The contents are random at power-up. Read data is valid one cycle after the clock edge that takes the address.

.. list-table:: Macros and the behaviour the design assumes
   :header-rows: 1
   :widths: 20 15 65

   * - Macro
     - Wrapper
     - Behaviour
   * - ``fakeregfile_64x64`` (1R1W)
     - ``vsu_table_bank``
     - Reads when ``ren_in`` is high at the ``rclk`` edge, writes the bits with ``wmask_in`` set when ``wen_in`` is high at the ``wclk`` edge. A read of the address written at the same edge returns the old word. ``rdata_out`` holds while ``ren_in`` is low. The wrapper ties ``wmask_in`` high and both clocks to ``clk``.
   * - ``fakeram_256x64`` (1RW)
     - ``vsu_triangle_buffer``
     - Writes when ``ce_in`` and ``we_in`` are high, reads when ``ce_in`` is high and ``we_in`` low. ``rd_out`` keeps its value on a write and while ``ce_in`` is low. Two triangles a word, triangle j in word j/2 at bits ``[32*(j%2) +: 27]``.
   * - ``fakeram7_64x256`` (1RW)
     - ``vsu_vertex_buffer``
     - Same rules. Eight indices a word, slot i in word i/8 at bits ``[32*(i%8) +: 32]``.

The table entry is 64 bits: index in [31:0], tag in [44:32], valid in [45], slot in [54:46], and zero in [63:55].

Neither buffer macro has a write mask, so staging registers hold the open words. Each macro takes one write a cycle, the oldest changed word first, and a partly filled word is written through whenever the port is free. A buffer is handed to the drain only after every changed word is written. A buffer is never read and written in the same cycle, because it is either filling or draining.

Allocator to batch writer
=========================

Inside the partition the probe side (input FIFO, window, arbitration and admission, table banks, compare, allocation, tags and clears) and the batch side (write staging, ping-pong control, drain and the ``drn_*`` ports) meet at the interface below. Every signal is driven from a flip-flop of the sending side, and one transfer can happen each cycle.

.. list-table:: Probe side to batch side (``vsu_allocator`` to ``vsu_batch_writer``)
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``alloc_triangle_valid``
     - 2
     - triangles allocated this cycle, bit 1 only with bit 0, triangle 0 older
   * - ``alloc_triangle_slots``
     - 2 x 27
     - ``{slot2, slot1, slot0}`` for each triangle, ``slot0`` in [8:0]
   * - ``alloc_vertex_count``
     - 3
     - new vertices this cycle, 0 to 6
   * - ``alloc_vertex_index``
     - 6 x 32
     - their global indices, element 0 first, element k takes slot V + k of the open batch
   * - ``alloc_close``
     - 1
     - close the open batch before this cycle's triangles and vertices, which go into a new batch (limit close)
   * - ``alloc_end``
     - 1
     - end of draw after this cycle's triangles, close the open batch with the flag, an empty one too

.. list-table:: Batch side to probe side
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``fill_open``
     - 1
     - a fill buffer is open and can take allocations this cycle and the next
   * - ``spare_free``
     - 1
     - the other buffer is free, so a close can open the next batch at once

A cycle with ``alloc_close`` carries only the triangle that closes the batch, and it may also carry ``alloc_end``. The probe side raises ``alloc_close`` only for a triangle admitted while ``spare_free`` was high, which admission ensures.

After reset buffer 0 is the open fill buffer and buffer 1 is free. At a close the fill buffer waits until its staging words are written, then raises ``drn_request`` and drains after its grant. It becomes free after its last word is read. If the spare is free at the close, it opens at once and ``fill_open`` stays high. Otherwise ``fill_open`` is low until a buffer frees. The probe side keeps the open batch's vertex count and tag, and the batch side keeps its own V and T for the header and the batch number.

Where requests meet
===================

.. list-table:: Outcome of requests on one address or resource
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two probes to one bank in one cycle
     - Only the older issues. The later, and every probe behind it, waits for a later cycle. Two probes of the same index to one bank are merged and issue as one.
   * - The same index twice in the window
     - One probe serves both, and both triangles get the same slot (unless a limit close falls between them).
   * - A probe and an earlier insert to one entry
     - The compare sees the entry read, the word written at the read edge and the word written at the next edge, and the youngest of those stands for the entry. The probe hits if that word holds its index with its tag and misses otherwise. An insert written later is not seen, and the probe misses (a duplicate, see Batches).
   * - Two new vertices for one bank in one allocation cycle
     - The bank takes one table write, for the older vertex. The other vertex is not written, so a later probe of it misses and stores it again.
   * - A probe that reads an entry being rewritten
     - The macro returns the old word, and the in-flight compare replaces it with the word being written. A different index written there makes the probe miss (a collision). A rewrite with a new tag after a close makes a probe with the old tag miss, which is the forced miss of a close anyway.
   * - A limit close with triangles in flight
     - The closing triangle and every later triangle whose probes have issued become all misses in the new batch and rewrite their entries with the new tag. Triangles that have not issued probe with the new tag and see those rewrites.
   * - An end of draw on slot 0
     - The end follows slot 0's triangle (if valid) and precedes slot 1, which belongs to the next draw.
   * - An end of draw on slot 1
     - The end follows both triangles of the beat.
   * - Ends on both slots of a beat
     - Two draws end. The second gives a header-only flagged batch in every bin that slot 1 does not hit.
   * - A triangle of the next draw right behind an end (R10 in the design review)
     - Held at arbitration by the barrier until the end is allocated and a fill buffer is open again. It then opens the next batch.
   * - Both buffers busy
     - Admission holds the window once the open batch nears its limits. No probe issues that the open batch could not hold, the FIFO frees no entries once the window is full, and ``evt_stall`` is high while nothing older in the window is blocked.
   * - An end of draw with both buffers busy
     - The end closes the open batch (both buffers then hold closed batches, ``fill_open`` low) and the barrier holds everything behind it until the older batch has drained.
   * - Two partitions request in one cycle
     - Round-robin decides, subject to the end-of-draw rule.
   * - A split write during traffic
     - Order free, as described under Registers.
   * - A probe while the table is swept
     - It issues, reads and compares as usual. A write-back that meets the sweep in its bank is dropped, and the vertex may later come again as a duplicate.
   * - An APB access while the previous handshake returns to idle
     - It waits with ``pready`` low until the acknowledge of the previous access has fallen.
   * - A ``drn_credit`` sampled in the same cycle as ``drn_grant``
     - Dropped. The top never sends one.
   * - A ``drn_credit`` with no drain active
     - Dropped. The top sends such credits after the last beat has left the partition, until it has counted that beat, and takes them back into its pool.
   * - An APB access during or in the first cycles after a main-domain reset
     - Either normal completion or ``pslverr`` if it completes at one of the first four ``pclk`` edges after ``rst_n`` falls, ``pslverr`` if it completes later during the reset, and either ``pslverr`` or normal completion (never a value from before the reset) in the first 5 ``pclk`` cycles after the release, as described under Resets of one domain.
   * - An APB access during or right after an APB-domain reset
     - Cut by the reset (``pready`` low), then completed normally by the first access after the release.

Resets of one domain
====================

No port accepts a transfer while the logic behind it is in reset. ``in_ready`` and ``out_valid`` are forced low by the main domain's synchronized reset and ``pready`` by the APB domain's, from the moment the reset pin falls. This is the one case in which ``out_valid`` falls without a transfer, and the writer must drop a batch cut this way.

``rst_n`` alone returns the configuration registers and counters to their reset values and empties the top's data path and every partition. Triangles accepted before the reset and batches not fully sent are lost, and a batch cut in the middle is not completed on the stream. After release the tables are cleared, which takes 64 cycles from the partition's own release, and ``in_ready`` stays low until the clear is over. It rises at the 63rd ``clk`` edge after ``rst_n`` rises, so that a triangle transferred at the next edge sees the latency of an idle unit. The credit counters are then full and buffer 0 is open.

The APB side keeps running. It sees a fall of ``rst_n`` two or three ``pclk`` edges later, through a synchronizer. An access that completes at one of the first four ``pclk`` edges after ``rst_n`` falls can therefore complete normally. A read then returns the value that the register held before the reset, and a write takes effect and is undone by the reset. An access that completes later while the main domain is in reset completes with ``pslverr`` high and ``prdata`` zero, and ``prdata`` stays zero until the next access completes. A write that completes with ``pslverr`` has no effect. After ``rst_n`` rises, the APB side can take up to 5 ``pclk`` cycles to see the release. An access that starts within that window completes either with ``pslverr`` or normally, and a normal read returns the reset value or a value written since. It never returns a value from before the reset. The ``clk`` side ignores a request that was already raised when it left reset until it has seen the request low once.

``presetn`` alone returns the APB slave and its half of the handshake to idle. ``pready`` is low from the moment ``presetn`` falls, and the slave's flip-flops, ``prdata`` among them, take their reset values at the third ``pclk`` edge after the fall (the fourth if their synchronizer goes metastable). Until then they run on. An access cut by it must be issued again, and it may or may not have taken effect. The registers and counters keep their values, and the data path runs on. The first access after the release completes normally.

Both resets together act as both of the above.

Latency and throughput
======================

Latency is counted from the ``clk`` edge at which a triangle is transferred at ``in_*`` to the edge at which its triangle-buffer word is written in its partition. For one triangle entering an idle unit (FIFOs empty, a fill buffer open) it is 10 cycles when its three probes fall in three banks, 11 when two of them share a bank and 12 when all three land in one bank. The specification's limit is 12, so the last case meets it with no margin. Two triangles of one beat competing for a bank count as contention and are outside the figure. A triangle transferred at the first edge at which ``in_ready`` is high after ``rst_n`` sees the same figure, because ``in_ready`` stays low through the table clear after reset. So does one that follows a tag wrap, because the sweep holds no probe. The latency check (``tests/latency/run.sh``) sends one triangle at a time into each partition, 40 index triples a partition chosen so that some fall in one bank, some in two and some spread, and a triangle to all eight bins at the first ready edge after ``rst_n`` with its probes in one, two and three banks. It fails on any latency above 12.

The throughput figure is the number of triangles accepted at ``in_*`` per 1000 cycles, counted over the cycles from the first to the last accepted beat of the draw, both included. Its goal is at least 250 x ``PROBE_LANES`` (750 at 3 lanes, 1500 at 6). The goal applies to this workload, which the testbench's workload run (``+test=workload``) sends:

* A regular mesh of 8 x 8 pixel quads, 512 quads along x and 32 rows (the ``+rows`` plusarg changes the row count), covering x from 0 to 4096 and y from 896 to 1152, so the rows move up across the y split.
* Vertex (i, j), for i from 0 to 512 and j from 0 to 32, sits at pixel (8i, 896 + 8j) and has the global index 513j + i.
* Quad (i, j) is one beat. Slot 0 holds T0 = (v(i, j), v(i+1, j), v(i, j+1)) and slot 1 holds T1 = (v(i+1, j), v(i+1, j+1), v(i, j+1)), indices in that order.
* Both slots carry the quad's box, ``x_min`` = 8i, ``x_max`` = 8i + 8, ``y_min`` = 896 + 8j and ``y_max`` = 904 + 8j, which is also the box of each triangle's three vertices. The reserved bits carry random values.
* Strip order: quads in rising i along a strip, strips in rising j. One draw, with the end bit on slot 1 of the last beat and on no other slot.
* Reset splits (bins 1024 x 1024 pixels), counters cleared before the first beat, ``out_ready`` held high, and ``in_valid`` high from the first beat to the last.

The quads at i = 127, 255 and 383 touch two columns, and the strip at j = 15 touches both rows, so the mean is about 1.037 bins per triangle. The lower bins receive 16 strips and the upper bins 17, each of 256 or 258 triangles, and a batch closes about every second strip on the triangle limit. The run fails if the figure is below the goal. It prints ``FIGURE triangles_per_kcycle N``, ``FIGURE probe_lanes N``, and the measured mean bins per triangle and vertices per triangle on the stream, in thousandths (``FIGURE bins_per_triangle_milli N``, ``FIGURE vertices_per_triangle_milli N``).
