==========================================================
Partition index register without its clock gate (not kept)
==========================================================

Sign-off of the partition of commit 52515c9 found one setup miss, -4.3 ps at SS, from ``tri_valid[0]`` to the enable of ``u_tri_index_gate``. That gate clocks the 192-bit index register at the pins only when a slot is valid, so the port reaches a clock-gate enable, and the gate is clocked ahead of the registers behind it.

Change tried
============

The index register was loaded at every edge with no gate (commit 1435b6f). It is read only in the cycle after a valid slot, so the bench passed all its runs unchanged.

Results
=======

Same flow and thread count (8) as the kept build.

.. list-table::
   :header-rows: 1

   * - Partition
     - Kept RTL
     - Ungated index register
   * - setup WNS on global routes at placement (ps)
     - -38.0
     - -26.2
   * - setup WNS after detailed routing, before the ECO stage (ps)
     - not read
     - -85.7
   * - global-route overflow (tracks)
     - 996
     - 1,168
   * - ECO stage, first round
     - 0 router violations in 33 s
     - 3 shorts on M3 to M5 near (70.5, 28.7) um after 882 s
   * - ECO stage, second route of the shorted nets
     - not needed
     - 18 violations left when it was stopped

The ECO stage was stopped, and the RTL went back to the gated register (commit 6b0039e). The second route of shorted nets stays in the ECO script, where it runs only when the first route ends with violations. The -4.3 ps miss stays listed in ``signoff/pending``.
