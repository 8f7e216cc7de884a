==============================================
Top input ready loop and the out_ready path
==============================================

Cause
=====

Once the input registers were moved into the strip below the lower row, the input handshake held a loop through the spine. The main register's bin mask went up to the issue decision in the spine, and ``pair_take`` came back down to the main register's clock gate and to ``in_ready_q``, so one cycle crossed the lower row twice. The top's slack on global routes followed wherever placement put the issue logic, between +5.1 and -189 ps over the last runs (-189.4 ps in the CI run of commit 04de191).

The output FIFO had a loop of the same kind. ``loaded_q`` and ``count_q`` sat in the spine, formed ``occupied``, which went down to the head's load at the pins, where ``out_ready`` joins it, and came back up to ``loaded_q``. That path also starts 370 ps late, behind the port's input delay.

Fix
===

Input stage:

* The port register sits at the pins and loads on ``in_valid & in_ready_q`` alone.
* ``in_ready_q`` comes from a count of three credits at the pins. A transfer takes one, and a register loaded with ``pair_take`` returns it. A credit is used again three cycles after its transfer at the earliest, so three credits keep the port at one pair a cycle.
* A queue of three pairs stays in the spine. Every port pair is written into it, with its bin mask, whether or not the issue takes it, so the entry enables do not wait for the issue. The issue reads the port register directly when the queue is empty, so latency is unchanged.
* The pointers, the count and the one-hot issue select are formed both ways from registers, and ``pair_take`` picks one at the end.

Output FIFO:

* The 16 entries form two banks, even and odd. Consecutive beats alternate between them, and each bank offers its oldest unread beat.
* The head picks between the two by a bank bit of its own. The bank rows then move one cycle after a load, from ``loaded_q``, which is in time because the next load comes from the other bank. ``out_ready`` no longer has to reach the read pointer in the spine.
* The stored count takes a load one cycle late, from ``loaded_q``, with registered flags for one and two beats, so ``out_ready`` reaches only the head's own registers.

The ports of both modules, the issue stage and the merger are unchanged.

Results
=======

Both runs use the same placed views of the partition (one partition build, 8 threads) and synthesize and place the top with 3 threads. The placement figures are on the global routes, before any clock tree.

.. list-table::
   :header-rows: 1

   * - Top
     - Before (commit 9cef7ed)
     - After
   * - cells at synthesis (partitions boxed)
     - 19,072
     - 19,711
   * - registers at synthesis
     - 9,002
     - 9,385
   * - setup WNS, global routes (ps)
     - -20.7
     - +23.6
   * - setup TNS, global routes (ps)
     - -48.9
     - 0.0
   * - setup WNS, placement estimate (ps)
     - -345.0
     - -493.5
   * - hold WNS, ideal clocks (ps)
     - -3.2
     - -5.8
   * - overflow after the route trial (tracks)
     - 114
     - 23
   * - worst path
     - ``main_entry_q[299]`` to ``in_ready_q``
     - ``in_data[327]`` to ``port_entry_q[272]``

Lines from the two placement reports:

.. code-block:: text

   before  -20.74  u_input_stage.main_entry_q[299] -> u_input_stage.in_ready_q
   before  -19.25  out_ready -> u_output_fifo.head_last_q
   after   +23.60  in_data[327] -> u_input_stage.port_entry_q[272]
   after   +26.35  u_output_fifo.head_data_q[252] -> out_data[252]

With the input change alone the worst path was ``out_ready`` to ``loaded_q`` at -40.2 ps, which led to the output change.

The testbench passes all nine runs, and the workload run takes 24,297 cycles (1566 triangles per 1000 cycles) as before. The latency check measures 10 cycles base and 12 worst, so the limit of 12 still holds with no margin. The reset and tag-wrap checks pass.

Open points
===========

* The top's figures swing widely with small changes of its netlist. Earlier versions of this change read between -76 and +24 ps. The same RTL placed from a second checkout path gave the identical +23.6 ps, but placement on a freshly built partition, as in CI, has not been tried.
* The throughput claim rests on a probe outside the testbench (empty pairs with ``in_valid`` held high, 2,000 pairs taken in 2,000 cycles) and on the unchanged workload figure. The testbench itself has no check that ``in_ready`` stays high at full rate.
* The output FIFO's stored count, its two flags and the 16 copies of the head's bank bit are placed in the spine, not in the output port region. Every path into or out of them crosses the lower row once. Synthesis gives the bank bits clock gates, which are placed at the pins, so their clock arrives from there once the tree is built.
* Hold, the clock tree and routing of the top were not run.
