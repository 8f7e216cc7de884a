==============================================================
Top output head loaded through multiplexers (not kept)
==============================================================

This was the fifth change aimed at review R12, and it was not kept. The output FIFO stays as commit 8776916 has it, with one head gate that the tree stage clones down to 16 registers a clone.

Cause
=====

``out_ready`` arrives 370 ps after the mean register clock and reaches the enables of the head gate's clones. A gate is clocked ahead of its registers by the depth of its own tree, so the enable check loses that time. In the build of the head gate below, clone 6 was clocked at 381 ps against a mean of 508 ps, and ``out_ready`` took 238 ps from its pin to the enable, 70 ps of it in four buffers in a row.

Change tried
============

* The head data registers load through a multiplexer on the plain tree, with no gate (the RTL gate removed and the registers named to synthesis as ungated).
* A first version kept one load term for the whole head. A second gave each 16 bits of the head their own copies of the valid flag, the occupied flag (formed one cycle early from the count) and the bank bit, so that ``out_ready`` met one gate a group. The bench passed every run on both versions.

Results
=======

All runs use 8 threads. Slack is at SS, in ps.

.. list-table::
   :header-rows: 1

   * - Top
     - Head gate (kept)
     - One load term
     - Load term per group
   * - partition of commit a00b89a, placement on global routes
     - -66.7 (TNS -881)
     - -240.8 (TNS -39,960)
     - -75.1 (TNS -2,414)
   * - partition of commit a00b89a, after the ECO stage
     - -56.2 (TNS -760)
     - not run
     - -63.1 (TNS -9,338)
   * - partition of commit 8776916, placement on global routes
     - -38.8 (TNS -628)
     - not run
     - -120.5 (TNS -9,769)
   * - partition of commit 8776916, after the ECO stage
     - -50.9 (TNS -2,622)
     - not run
     - -113.2 (TNS -22,187)

With one load term, ``out_ready`` reached the 256 multiplexers through 13 buffers and gates and the worst path took 549 ps from the pin. With a term per group, the path to a group's gate still passed eight buffers, four of them on one spot, and the group's load then passed six more stages to its 18 multiplexers 10 um away. Every head register now had ``out_ready`` in its own setup check, so the misses spread over the whole head where the gate left a few dozen enables.

Diagnosis
=========

The multiplexer gives ``out_ready`` about 130 ps more than the gate's enable check allows, but the setup repair lays the 450 um of the head out as chains of buffers in a row rather than as a tree, and those chains took more than the gain. The gate keeps the long net to 16 enables.

Not tried: a buffer tree for ``out_ready`` and for each group's load built by script and held from the repair.
