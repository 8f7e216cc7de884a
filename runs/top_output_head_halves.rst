==========================================
Top output head in two halves (kept)
==========================================

This change closed the top's setup in the flow, and it is kept in commit 8286781. It answers review R12.

Cause
=====

``out_ready`` arrives 370 ps after the mean register clock. It formed one load enable for the whole head, which the tree stage split over 16 clones of the head gate along about 450 um of output pins. In the build of commit a34b7e4 the enable logic stood 57 um west of ``out_ready``'s pin (an OR at x = 615 um and an AND back at x = 671 um), and the shared enable net then ran to clones as far as x = 467 um. The eight clones of the west half missed setup by 6 to 38 ps and the eight of the east half, within 40 um of the logic, met it by 12 to 66 ps:

.. code-block:: text

   877.6  out_ready (input external delay 370 on the 507.6 ps reference)
   957.1  remap19853/Y (OR2x6), x = 615 um
   986.1  remap19711/Y (AND2x4), x = 671 um
  1098.7  rebuffer19593/Y (BUFx6f), x = 456 um
  1104.2  u_output_fifo.u_head_gate.u_cell_clone_6/ENA     slack -38.2

Each gate is clocked 45 to 115 ps ahead of its registers by its own tree, so the enable has less time than the registers behind it.

Change
======

* The head is split into two halves of 128 bits. Each half has its own gate, its own copies of the valid flag and of the occupied flag, and the eight bank-bit copies of its bits, and forms its own enable.
* An occupied copy is formed one cycle early from the count, as the count takes a load one cycle late (``occupied_q <= load ? count_next > 1 : count_next != 0``), so it equals the central flag in every cycle.
* The central valid flag, count, ``loaded_q`` and last flag stay as they were and drive ``out_valid``, ``out_last``, the storage pop and the stream events.
* The tree stage clones each half's gate into eight clones of 16 registers.

The bench passes every run on the new RTL.

Results
=======

Both builds use the partition of commit 8776916 through its views, the ECO stage of commit a34b7e4 and 8 threads. Slack is at SS in ps.

.. list-table::
   :header-rows: 1

   * - Top
     - One head gate (commit a34b7e4)
     - Two halves (commit 8286781)
   * - cells at synthesis, partitions boxed
     - 20,097
     - 20,157
   * - registers and clock gates at synthesis
     - 9,385 and 62
     - 9,390 and 63
   * - setup on global routes at placement
     - -38.8 (TNS -628)
     - +1.1 (TNS 0)
   * - setup after routing, before the ECO stage
     - -142.4 (TNS -6,584)
     - -80.6 (TNS -2,510)
   * - setup after the final stage
     - -38.2 (TNS -337)
     - +1.3 (TNS 0)
   * - hold after the final stage, FF
     - +12.2
     - +13.0
   * - hold buffers, share of the top's cell area
     - 3.69%
     - 4.42%
   * - unit skew, SS
     - 62.1
     - 26.8

The two gates stood at x = 464 um and x = 662 um after placement, each amid its half of the pins. These are the flow's own figures. Sign-off's figures for this commit are in ``signoff_excerpts.rst``.
