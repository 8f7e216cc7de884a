===========================================================
Top output FIFO front registers at the pins (not kept)
===========================================================

This change was tried on commit 83ffc7d and not kept, because it cost the top 63 ps of setup on global routes. The RTL stays as 83ffc7d has it, and the early clock of the bank bit's gate is measured on the top's clock tree instead.

Cause
=====

The output FIFO's head picked between its two banks by 16 copies of a bank bit, ``head_bank_q``, loaded on ``head_load``, which contains ``out_ready``. Synthesis gave the 16 copies a clock gate of their own. The gate was placed at the pins beside ``out_ready``, while the copies sat in the spine beside the 257 select gates that synthesis had merged into the banks' row select (gate at y = 3.0 um, copies at y = 116.1 to 131.8 um in the placement of commit 83ffc7d). The gated clock net then crossed the lower row, so once a clock tree is built the gate's clock pin is early by the gate and that net, and the ``out_ready`` enable check loses the +23.6 ps seen with ideal clocks.

Change tried
============

* The read side now has a front register per bank at the pins, each holding its bank's oldest unread beat. A front is loaded from its bank's row select when it is empty or its beat is sent, and the next stored beat always belongs to ``load_bank_q``, so at most one front is loaded a cycle and ``storage_pop`` stays a single pulse.
* ``out_data`` and ``out_last`` are a 2:1 select of the fronts by 16 copies of the bank bit at the pins. The copies toggle through their own clock gate, enabled on a send, so ``out_ready`` meets one enable rather than a wire along the whole strip.
* The bank rows, ``read_bank_q`` and the stored count move one cycle after a load, from ``loaded_q``. The next load from the same bank comes two cycles later at the earliest, so the rows are in time.
* ``loaded_q`` takes ``out_ready`` through more than two gates after synthesis, and the port region rule left it in the spine (y = 110.7 um). The floorplan's port register section now adds it to the output port region by name.

Results
=======

Both runs use one build's placed views of the partition (8 threads) and synthesize and place the top with 2 threads. Slack is on global routes with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Top
     - Before (commit 83ffc7d)
     - After
   * - cells at synthesis (partitions boxed)
     - 19,711
     - 19,940
   * - registers at synthesis
     - 9,385
     - 9,645
   * - cells in the output port region
     - 532
     - 1,099
   * - setup WNS, global routes (ps)
     - +23.6
     - -39.9
   * - setup TNS, global routes (ps)
     - 0.0
     - -230.4
   * - setup WNS, placement estimate (ps)
     - -493.5
     - -293.8
   * - hold WNS, ideal clocks (ps)
     - -5.8
     - -5.6

Placement of the read side (y in um, strip below 10.8, spine from about 107):

.. list-table::
   :header-rows: 1

   * - Cells
     - Before
     - After
   * - bank bit copies
     - 116.1 to 131.8
     - 2.2 to 6.2
   * - bank bit clock gate
     - 3.0 (synthesis gate)
     - 1.4
   * - head or front registers
     - 3.5 to 10.5 (256)
     - 0.5 to 14.3 (512)
   * - front clock gates
     - 3.0 (one head gate)
     - 1.1 to 1.9
   * - ``loaded_q``
     - 10.0
     - 4.6
   * - drivers of ``out_data``
     - 0.8 to 9.7
     - 0.5 to 8.4
   * - stored count and flags
     - 110.7 to 124.2
     - 20.5 to 25.9

Worst paths after the change:

.. code-block:: text

   -39.90  out_ready -> u_output_fifo.head_valid_q
   -31.70  out_ready -> u_output_fifo.front_valid_q[0]
   -28.44  u_output_fifo.front_last_q[0] -> out_last
   -26.13  out_ready -> u_output_fifo.loaded_q
   -25.61  u_output_fifo.head_bank_q[14] -> out_data[236]

The testbench passes all nine runs and the workload gives 1566 triangles per 1000 cycles as before. The latency check reads 12 cycles worst against the limit of 12, and the reset and tag-wrap checks pass.

Open points
===========

* The top no longer meets setup on global routes. The failing paths all stay in the strip. ``out_ready`` reaches the valid flags and ``loaded_q`` through five to eight gates and buffers, and the fronts and bank copies spread along about 445 um of pins, so their select and output wires are long within the 349 ps output budget. Forming the valid flags and the load from precomputed terms, and splitting the strip into halves with their own bank copies and clock gates, were not tried.
* A first version with the 16 bank copies loaded directly read -92.6 ps (``head_bank_q[15]`` to ``out_last``), and one without the floorplan addition read -54.5 ps with ``loaded_q`` in the spine.
* Some front registers were placed up to y = 14.3 um, above the strip.
* No clock tree was built, so the early clock of the new gates was not measured.

After the clock tree
====================

The same change was built again on commit 7b9e210, through the top's clock tree, routing and extraction, with the routed partition's views of commit 52515c9, beside the top of that commit:

.. list-table::
   :header-rows: 1

   * - Top, routed, SS
     - Commit 52515c9 (kept RTL)
     - Front registers at the pins
   * - setup WNS on global routes at placement (ps)
     - +9.5
     - -93.3
   * - setup WNS after routing, before fill (ps)
     - -176.1 (final stage)
     - -245.1
   * - worst endpoint
     - ``clockgate$_3/ENA``, from ``out_ready``
     - ``u_output_fifo.g_front[0].u_front_gate.u_cell``, from ``out_ready``

With the fronts at the pins the gates stand beside ``out_ready``, but their clock is still early by their own registers' tree, and the check loses more than the shorter wire gains. Both versions fail for the same reason: ``out_ready`` arrives 370 ps after the mean register clock and feeds the enable of a clock gate. A fix has to keep ``out_ready`` away from every clock gate's enable (a registered ``out_ready``, or registers loaded through a data multiplexer rather than a gated clock). Neither was tried.
