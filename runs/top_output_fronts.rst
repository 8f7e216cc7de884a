===========================================================
Top output FIFO: front registers and grouped gates (not kept)
===========================================================

These were the third and fourth changes aimed at review R12, tried on commits 48aa648 and 1435b6f and on a working copy after them, and not kept. The RTL of the output FIFO stays as commit 62f5ffd has it, and the top's setup miss on ``out_ready`` stays open in ``signoff/pending``.

Cause
=====

``out_ready`` arrives 370 ps after the mean register clock and reached the enable of the head register's clock gate. The gate is clocked ahead of the registers it feeds, by the depth of the tree below it, so the enable check lost about 220 ps once the tree was built (``runs/top_output_head.rst``).

Change tried
============

* Two front registers, one per storage bank, loaded in beat order from registers only (their own valid flags, the stored count and a load pointer). ``out_ready`` reached only the two valid flags, 16 copies of the select between the fronts, and the event flags.
* The select copies were named to synthesis as ungated, so that their enable stays a multiplexer.
* In a first build the front data registers were ungated as well, so that every register at the pins was on the plain tree.
* The floorplan added the fronts and the copies to the output port region by name, since the inverter tree of the select is deeper than the region's cone follows.

Results
=======

Both builds use the routed partition of commit 52515c9 through its views, 8 threads, SS with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Top
     - Kept RTL (commit 52515c9)
     - Fronts, ungated
     - Fronts, gated
   * - setup WNS on global routes at placement (ps)
     - +9.5
     - -104.8
     - -86.2
   * - setup WNS after the ECO stage and fill (ps)
     - -135.4
     - -292.2
     - -327.0
   * - hold buffers, share of the top's cell area
     - 15.75%
     - 16.55%
     - 16.70%

Worst paths of the gated build after its final stage:

.. code-block:: text

   -326.96  output_reset_n_q -> u_output_fifo.show_bank_q
   -282.69  u_output_fifo.stored_q -> clockgate$_58 (enable of a front's gate)
   -248.22  out_ready -> u_output_fifo.show_copy_q[2]
   -218.60  u_input_stage.port_entry_q[286] -> u_issue.u_issue_gate

Diagnosis
=========

* With ungated fronts the load enable of 514 registers spread over the 450 um of output pins became one net, and its buffer tree alone took most of the period.
* The select copies along the pins need ``out_ready`` at each of them within the port budget. The send term was formed once and then driven along the pins, and the path took 485 ps from the pin to the last copy.
* The region reset register and the stored count stayed in the spine, so their paths to the fronts crossed a lower partition, where no buffer can be placed.
* The registers at the pins were clocked at 488 ps, while the mean register clock that the port budget counts from was 576 ps after routing. That costs every capture path at the pins about 90 ps, and is the same early clock that sign-off's port skew check reported for the kept RTL.

Grouped head gates
==================

The fourth change kept the head register and gave each 16 bits of it a clock gate of its own, with its copy of the bank bit, so that no gate fed a tree along all the output pins. The same build also fed the strip's port registers from two taps, one in the middle of each half of the strip, rather than from one beside the root.

.. list-table::
   :header-rows: 1

   * - Top
     - One head gate
     - 16 head gates
   * - tree delay behind the head gate(s), clock tree stage estimate (ps)
     - 380
     - 190 to 250
   * - setup WNS after the ECO stage and fill (ps)
     - -221.4 (strip split into halves)
     - -296.9

The gates were still clocked about 280 ps after the clock pin while the mean register clock was 520 ps, although the 16 data bits of a group are neighbours in the pin order. The likely cause is the group's copy of the bank bit on the same gate: in earlier placements the copies stood in the spine beside the row select that they drive (``runs/top_output_head.rst``), so each gate's tree would cross a lower partition. Their places in this build were not read. ``out_ready`` took 350 ps from the pin to the last gate's enable through the buffers of a net along all the output pins, and the gate's own setup time is 51 ps at SS.

Not tried: the bank copies on a gate of their own in the spine, a reset register and the count at the pins, a send term formed beside each select copy, and balancing the strip's trees to the extracted mean rather than the estimate.
