=============
Design review
=============

The plan was read against the statement of work before design work began, with only the requirements and the plan to hand. Concrete cases were worked through it and its budgets recomputed. Nine faults (R1 to R9) came out of that reading, and a second reading of the corrected plan found R10. Every one of these is fixed in the plan and in the interface specification. Placement found R11, and a reading of the design after that fix found R12 to R14. Later readings of the design found R15 and R16.

The review was made at the planned 6 lanes, and its cases keep those figures. The design is now built at 3 lanes (runs/probe_lanes.rst).

The last column names the testbench runs (``+test=`` plusargs of the testbench) and scripts that cover each fault. Every run below passes in the simulator and in Verilator on the RTL of commit cf6e9d4 (``+test=power_up`` since commit f9c40b3), and a fault is shown closed only as far as its run reaches. The runs ``+test=random`` and ``+test=registers`` cover no single fault. They run the same checker over random traffic and over the register map.

.. list-table:: Runs and results
   :header-rows: 1
   :widths: 30 50 20

   * - Run
     - What it sends
     - Result
   * - ``+test=workload``
     - the workload of the interface specification, throughput goal checked
     - passes, 1566 triangles per 1000 cycles against 750
   * - ``+test=limits``
     - closes on both limits at every alignment, pairs straddling a close, indices sharing a bank, lone and paired beats at every word alignment
     - passes
   * - ``+test=backpressure``
     - ``out_ready`` held low while bins fill both buffers, ends of draw behind busy buffers
     - passes
   * - ``+test=end_of_draw``
     - ends on either slot, back to back and with every batch empty, draw order under back-pressure
     - passes
   * - ``+test=reset_main``, ``+test=reset_apb``
     - each reset in mid-traffic with a register access under way
     - passes
   * - ``+test=reset_cut``
     - reads of ``ID`` cut by a fall of ``rst_n`` at 2 ns steps through the access, with ``pslverr`` and ``prdata`` checked at completion and on the idle cycles after, and a read after each release
     - passes (fails on the RTL of commit 4c03c09 with the fall 50 to 60 ns into the access)
   * - ``+test=power_up +table_fill=5EED00CB``
     - every table word powered up as a valid entry of tag 0 for one index, then that index sent to every bin right after reset
     - passes (fails when the clear after reset does not write the banks)
   * - ``tests/apb_reset/run.sh``
     - an access cut by ``rst_n`` with the slave's request or state held at its old value over the first ``pclk`` edge after the fall, at the wait and at the idle edge, then the accesses after the release
     - passes (the request held in the wait state hangs the RTL of commit 4c03c09; the other three holds pass on both)
   * - ``+test=random``
     - random boxes and indices with ends of draw, input gaps and back-pressure
     - passes
   * - ``+test=registers``
     - reset values, every read-write field, unmapped addresses, counters and their clear, traffic under uneven and unordered splits
     - passes
   * - ``+test=inserts``
     - in every bin, a batch filled to the triangle limit and closed by a triangle of three earlier hits, whose repeat after a pause must hit all three rewritten entries, then fresh triangles repeated after 0 to 15 idle beats, each repeat all hits or all misses
     - passes
   * - ``tests/tag_wrap/run.sh`` (``+test=tag_wrap``)
     - 8,200 one-triangle draws in bin 5, so its tag wraps and an old entry matches again, with a 100-beat burst into bins 6 and 7 right behind draws 1, 4095 and 8191 that must keep ``in_ready`` high
     - passes (the burst behind the wrap saw ``in_ready`` low for 36 cycles on the RTL of commit 4c03c09)
   * - ``tests/latency/run.sh``
     - one triangle at a time into each partition, 40 index triples each, and a triangle to all eight bins at the first ready edge after ``rst_n`` in one, two and three banks
     - passes, worst 12 cycles against 12 (69 to 71 cycles after reset on the RTL of commit 4c03c09)

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window of two strip triangles holds only four distinct probes. Over eight banks the in-order prefix issues about 2.9 a cycle, which gives 1.2 to 1.3 triangles a cycle at 6 lanes against 1.5, and lanes 5 and 6 are never used.
     - high
     - Four-triangle window refilled every cycle, about six pending probes on a strip, estimated 1.6 triangles a cycle at 6 lanes and 1.06 at 3.
     - ``+test=workload`` (throughput goal at 3 lanes, and at 3 to 6 lanes in runs/probe_lanes.rst). The stream, not the window, limits the figure on this workload.
   * - R2
     - Batch N holds 509 vertices and (a,b,c), (b,c,d) all miss in one window. The second triangle opens N+1 but keeps the merged slots 510 and 511 of batch N. A triangle whose probes split over two cycles straddles two batches. A probe issued as the tag wraps matches an entry 8192 batches old.
     - high
     - Whole triangles are allocated after their last probe returns. Probes carry the tag of their issue. The closing triangle and every later one in flight are all misses in the new batch and rewrite their entries. The table is cleared after reset before any probe issues, and swept beside the probes each time the tag enters the other half of its range, so no entry survives until its tag comes round (R15).
     - ``+test=limits`` (closes on each limit with triangle pairs straddling the close, indices chosen to share a bank so probes split over cycles) and ``tests/tag_wrap/run.sh`` (a tag wrap with an old matching entry), with the checker asserting every slot below V
   * - R3
     - Buffer A holds a closed batch that waits for the merger and buffer B reaches 512 triangles. Triangle 513 closes B at allocation, but the five behind it are already past the FIFO and overwrite batch N or are lost.
     - high
     - Admission at arbitration. While the other buffer is busy, probes issue only if the open batch holds them and everything past arbitration, counted as three new vertices and one triangle each.
     - ``+test=backpressure`` (``out_ready`` held low while one bin fills both buffers, then released, and ``ADMIT_STALLS`` checked)
   * - R4
     - One end bit per beat cannot say on which side of slot 1 the end falls. Round-robin can send a batch of the next draw before another partition's last batch of this draw. An end issued with credit checked only for the hit partitions overflows a full FIFO elsewhere.
     - high
     - ``tri_end`` per slot, an end issued only when all eight partitions have credit, an end flag in the header with header-only batches for empty bins, and a merger that grants only partitions whose flagged batch has not drained once an end is pending.
     - ``+test=end_of_draw`` (end on slot 0 with the next draw on slot 1 in every bin, back-to-back ends, an end with every batch empty, draw order under back-pressure) and ``+test=backpressure`` (an end with both buffers full)
   * - R5
     - Two register writes flip a toggle twice, then ``rst_n`` alone clears the ``clk`` copy and its last-seen toggle, so nothing reloads and triangles are binned with the reset splits while APB reads back the programmed ones. A write during ``rst_n`` completes and is lost.
     - medium
     - Registers in the ``clk`` domain, reached by a four-phase request and acknowledge handshake that either reset returns to idle, and ``pslverr`` for an access during or cut by a main-domain reset.
     - ``+test=reset_main``, ``+test=reset_apb``
   * - R6
     - ``rst_n`` falls just after an edge with ``in_valid`` high. A fully synchronous reset clears ``in_ready`` three edges later, so up to six triangles are accepted and dropped, and ``out_valid`` stays high for three beats of a batch that never ends. APB behaves the same after ``presetn``.
     - medium
     - Reset synchronizers that assert asynchronously and release synchronously, gating ``in_ready``, ``out_valid`` and ``pready`` directly.
     - ``+test=reset_main``, ``+test=reset_apb`` (the testbench fails any input beat, stream beat or APB transfer completed while its reset pin is low)
   * - R7
     - Six probes of one beat in random banks need three arbitration cycles in about 30% of cases (12 cycles) and four or more in about 4% (13 to 15). Chained quarter registers put three spine stages before partitions 3 and 7, which gives 12 without any conflict.
     - medium
     - Bin mask formed in the issue cycle from the input register's compares, and one spine stage fed from the issue register. Latency is defined for one triangle entering an idle unit, its own three probes in one bank included, and two triangles of one beat on one bank count as contention. Since the window reads only the input FIFO's front registers, the base latency is 10 and the worst case 12, at the limit.
     - ``tests/latency/run.sh`` (one triangle at a time into each partition, 40 index triples each, some in one bank, some in two and some spread)
   * - R8
     - A vertex word holds six indices and four new ones arrive, or a triangle word holds one triangle and a pair arrives, so two words change in one cycle. The single-port buffer macros take one write a cycle.
     - medium
     - One write a cycle per macro, oldest changed word first, a part-filled word written through when the port is free, and a close that hands the buffer over only after every changed word is written.
     - ``+test=limits`` (lone and paired beats that walk the open vertex word through all eight alignments and the triangle word through both, with idle cycles for write-through), ``tests/latency/run.sh``
   * - R9
     - A batch of T = 512 and V = 300 takes about 295 cycles to drain, and one stream serves all eight partitions, so the unit carries about 1.7 triangle-bins a cycle. Once more than about one triangle in eight crosses a split the unit falls below 1.5 a cycle, the goal at 6 lanes (one in sixteen with V near 512).
     - medium
     - The merger picks its next grant while the current batch drains. The stream budget is taken against the throughput goal times the workload's mean bins per triangle, and the interface specification fixes the workload's mesh, triangle and bin sizes.
     - ``+test=workload`` (throughput goal, mean bins per triangle and vertices per triangle printed)
   * - R10
     - Buffer 0 drains (about 300 cycles) and buffer 1 is open with 10 triangles. One beat brings T0 with the end bit and T1 of the next draw, both in this bin. Admission counts only vertices and triangles, so both issue. T0 is stored and the end closes buffer 1, and T1 needs a new batch while buffer 0 is still read. Nothing stalls after arbitration, so T1 is lost or overwrites the draining batch. The same happens with buffer 0 free when T0 overflows the open batch and its end closes the next one, and with two ends in a row.
     - high
     - An end of draw is a barrier at arbitration. No probe or end behind it issues until it has been allocated and a fill buffer is open again.
     - ``+test=backpressure`` (the case above with and without ``out_ready`` held low, an end on a triangle that overflows the open batch, and two ends in a row, each followed by a triangle of the next draw in the same bin)
   * - R11
     - Placement of the top found two loops through the spine. The input port register's bin mask went up to the issue decision and ``pair_take`` came back down to ``in_ready_q``, so one cycle crossed the lower row twice (-189 ps on global routes in one run). The output FIFO's stored count in the spine formed the head's load at the pins, where ``out_ready`` joins it, and fed back up to the spine.
     - high
     - Commit 83ffc7d. ``in_ready_q`` comes from a count of three credits at the pins, returned by a register loaded with ``pair_take``, and every port pair is written into a three-pair queue in the spine. The output FIFO holds two banks that alternate, with its count moved one cycle after a load, so ``out_ready`` reaches only the head's own registers.
     - Placement of the top on global routes (runs/top_input_loop.rst, +23.6 ps), ``+test=workload`` and ``tests/latency/run.sh`` (latency unchanged at 12)
   * - R12
     - Synthesis gives the 16 copies of the output head's bank bit a clock gate whose enable holds ``out_ready``. The gate is placed at the pins and the copies in the spine, so the gated clock net crosses the lower row. With a clock tree the gate's clock pin is early by that net, and the enable check loses the margin that ideal clocks show.
     - medium
     - Commit 8286781 splits the head into two halves of 128 bits, each with its own gate and its own copies of the valid and occupied flags and of the bank bits, so that ``out_ready`` meets one enable amid each half of the pins (runs/top_output_head_halves.rst). Five earlier changes were tried and not kept: front registers at the pins (runs/top_output_head.rst), two front registers loaded from registers only, the same with ungated fronts, a gate for each 16 bits of the head (runs/top_output_fronts.rst), and a head loaded through multiplexers (runs/top_output_head_mux.rst). Before the split, the gate was cloned down to 16 registers and its clock balanced again on the extraction (runs/top_clock_balance.rst), and the clones' shared enable net still missed by up to 59.8 ps in sign-off on the release build of commit a00b89a. With the halves the top meets setup in its flow's final stage (+2.7 ps at SS), and sign-off's worst setup path no longer starts at ``out_ready``.
     - Top setup at SS after the clock tree (the top's sign-off timing)
   * - R13
     - The plan does not describe the output FIFO's two banks, it takes the issue cycle's budget from the input register although the issue now reads the port register when its queue is empty, and it does not say that ``release_q`` must stay in the spine beside the issue logic.
     - low
     - The plan now describes the banks, the issue path from the port register and the place of ``release_q``. The register was placed in the spine (y = 112.9 um) on commit 83ffc7d, but no floorplan rule holds it there.
     - Placement of the top (the register's place is read from the placed database)
   * - R14
     - No testbench run holds ``in_valid`` high at full rate long enough to show that ``in_ready`` stays high, so a credit that returns a cycle late would cut the input rate by a third unseen.
     - low
     - A phase with ``in_valid`` high for 2,000 beats and one idle cycle of the source, in which ``in_ready`` must stay high throughout. The traffic stays far below every partition's credit loop, because the credit return delay cannot be seen at the ports, so the phase checks a sufficient condition rather than the exact one.
     - ``+test=registers`` (full-rate phase, then ``INPUT_STALLS`` reads 0)
   * - R15
     - ``rst_n`` is released and ``in_ready`` rises at the fourth ``clk`` edge. A lone triangle to all eight bins, with the end bit and its indices in three banks, is transferred at that edge. No probe issues during the 64-cycle table clear that follows each partition's release, so its first header leaves 91 cycles after the transfer, against 32 for the same triangle in an idle unit: a latency of about 69 cycles to the triangle-buffer write against the limit of 12. A triangle right behind a tag wrap waits for that clear in the same way.
     - medium
     - ``in_ready`` stays low after reset until the clear is over (it rises at the 63rd edge). The clear at a tag wrap is replaced by a sweep each time the tag enters the other half of its range, which clears every entry over 64 cycles while probes go on and drops any write-back it meets.
     - ``tests/latency/run.sh`` (a triangle at the first ready edge after ``rst_n``) and ``tests/tag_wrap/run.sh`` (a burst right behind the tag wrap and the half crossing that must keep ``in_ready`` high). The run's header latency of a lone triangle after the wrap is the same on both RTLs, because the stream takes longer than the clear.
   * - R16
     - The APB slave raises its request for a read, and 0.6 ns later ``rst_n`` falls. The reset synchronizer's output falls at once, between ``pclk`` edges, and reaches the slave's state and request through different cones. At the next edge the state takes the error response while the request keeps its old value 1, or a flop goes metastable. The access ends with ``pslverr``, the request stays high for good, and the ``clk`` side, which waits to see it low after its reset, never answers again. In a read cut in its last cycle, gates force ``prdata`` to zero for the completing cycle only, and the read data shows on the idle cycles after it.
     - high
     - The slave's flip-flops take both of its reset views through a two-stage synchronizer, and ``pslverr`` and ``prdata`` come from registers alone. An access that completes within four ``pclk`` edges of the fall can complete normally, with data that the register held.
     - ``tests/apb_reset/run.sh`` (the request or the state held at its old value over the edge after the fall, then the accesses after the release) and ``+test=reset_cut`` (reads cut by ``rst_n`` through the whole access, with ``prdata`` checked on the idle cycles after)
