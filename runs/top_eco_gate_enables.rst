======================================
Clock-gate enables in the top's ECO
======================================

The top's first whole sign-off run with split clock gates (release build of commit a7bf96c) failed its electrical check on slew:

.. code-block:: text

   fail slew/func/SS: 129 pins over; worst u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_8/ENA 0.6027 ns (at most 0.32), ...

Cause
=====

The tree stage splits a gate with more than 64 registers into clones placed at their registers, and each clone's enable joins its original's enable net. That stage runs no electrical repair, and the ECO stage repaired only the scan-enable tree, with every other net held. The output FIFO's entry enables, the merger's chain and column enables and the issue stage's column enables thus reached up to nine clones along the pins unbuffered. The flow's own final report listed 134 such pins, but no check read it.

Fix
===

The ECO stage now repairs, with the scan-enable tree, every gate enable whose slew exceeds 80% of the 320 ps limit (22 nets in this build). A first try repaired every enable net. It also buffered the output FIFO head gate's enable, on ``out_ready``'s path, whose slew was within the limit, and setup at SS fell from -71.1 to -251.3 ps, so that try was not kept.

Results
=======

.. list-table::
   :header-rows: 1

   * - Top
     - Release build of commit a7bf96c
     - Every enable repaired
     - Build of commit f82a49f
   * - slew violations in the flow's final report
     - 134
     - 0
     - 0
   * - setup WNS at SS, final stage (ps)
     - -71.1
     - -251.3
     - -71.8
   * - hold WNS at FF, final stage (ps)
     - -1.7
     - -1.4
     - -2.0
   * - sign-off electrical
     - slew fails at every corner, 19 unbuffered ports
     - not run
     - 19 unbuffered ports only
   * - sign-off setup at SS (ps)
     - -129.2
     - not run
     - -127.2

The flat timing check on the build of commit f82a49f read the H-tree's tap spread at SS as 19.8 ps against 22.0 ps before, although the ECO stage leaves the H-tree as built. The difference comes from the rerouted wires beside it, and the margin to the 20 ps limit is small.
