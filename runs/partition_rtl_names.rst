======================================
Partition RTL check and register names
======================================

Sign-off's RTL check pairs each register of the final netlist with one of the RTL by name before it proves their next states equal. On the partition it has failed in every build since the first routed one, with 1,727 of 8,795 registers and 28 table-bank read addresses reported as different, while the equivalence checker proves the same netlists equal to the RTL. The row is listed as a fault of the command. We found the names behind it and a declaration change that passes the check on a synthesized netlist. The change waited for a partition floorplan that routes it, and is in the RTL since the bank corridor of ``partition_bank_corridor.rst`` (see the last section).

Cause
=====

The registers without a partner are the allocator's in-flight fields and recent slots. Each is declared with two unpacked dimensions (``logic [SLOT_BITS-1:0] flight_slot [D][3]``). The check reads the RTL into memories and then into flip-flops, and names each bit by its first index and its flat bit in the rest of the word (``flight_slot[15][25]``). Synthesis writes these arrays, which the RTL loads entry by entry in loops, as registers named by every index (``flight_slot[15][2][7]``). An array with one unpacked dimension gets the same name on both sides, and so does one whose inner dimensions are packed. A small module with the three kinds of declaration, synthesized and read in both ways, showed the same.

We compared the two sets of names for the whole partition: the synthesized netlist's register names against the flip-flops of the check's RTL read, written out by the open synthesis tool with the same reading steps. On the RTL as landed these arrays leave 2,775 register bits unmatched. The probe window's order and pair matrices, arrays of single bits with two unpacked dimensions, already match. The bits that only the RTL read has there are those the RTL never loads (the matrices' diagonals and lower halves), which synthesis removes.

Change tried
============

The seven allocator arrays, and the probe window's five matrices for consistency, keep their first dimension unpacked and pack the others (``logic [2:0][SLOT_BITS-1:0] flight_slot [D]``). Every index expression stays as it is, so the logic does not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - Release build of commit f66f8f7, RTL as landed
     - final, routed
     - RTL check FAIL, 1,727 of 8,795 registers and 28 macro inputs different
   * - Declarations changed, name comparison
     - synthesized
     - 0 of the 2,775 bits unmatched; 9,938 registers, as before
   * - Declarations changed, RTL check alone
     - synthesized, written as DEF without a placement
     - PASS, 6 of 6 items, 332 s
   * - Declarations changed, bench
     - RTL
     - both levels pass, with the same workload figures (1,566 triangles per thousand cycles, 1.037 bins per triangle)

The RTL check ran from a copy of the partition's sign-off configuration pointed at the synthesized netlist, so it does not stand for the final netlist.

Layout on the changed RTL
=========================

The changed names move the partition's placement, as any change does. The flow's stages on the changed RTL read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement, setup on global routes
     - -87.6 ps (TNS -21,985 ps), placement estimate +23.3 ps
   * - Clock tree, setup after repair
     - +1.1 ps, hold +24.5 ps (SS) and +10.0 ps (FF)
   * - Route, setup on the routed design
     - -60.9 ps, 2,841 tracks of global-route overflow, 4 router violations
   * - ECO round 1, setup repair on extracted wires
     - met, with the 15 ps margin

The ECO stage then stopped each time on router violations at the corners of the table banks 2 and 3 that face their pin channel, at the banks' tops (y = 28.6 um) and at the core's south edge (y = 0.4 um), where the channel is full on M2 to M5:

* The stage as landed: 10 violations, 4 after a route without the wires of their nets, then an exit.
* Two more calls from the same wires: 4, 2 and 2.
* Calls without the wires of every net on a cell within 1, 2 and 3 um of a violation (20, 82 and 516 nets): 4, 21 and then over 700 in the last call's passes, so the route drew apart.
* Calls from the same wires, each with a seed of its own: 4 after the first, 0 after the second. The first round's extracted timing then read -384.7 ps on setup with 161 slew violations, and the second round's route left 17 violations after two seeds, so the run was stopped.

On the database of the first stop, three calls with seeds 1, 2 and 3 gave 2, 2 and 0, so the router can close these corners, but only with detours that the timing does not survive. The cure is more room in the bank channels' corners in the floorplan, which we did not try in that run. Until then the RTL stayed as landed and the RTL check's row stayed open.

Not checked
===========

In those runs the RTL check was not run on a routed netlist of the changed RTL, the top was not built on it, and the mutation checks were not run on it.

Landed with the bank corridor
=============================

With the table banks raised over a routing corridor (``partition_bank_corridor.rst``), the partition on the packed declarations routed with no router violation, and its ECO stage met setup (+18.8 ps) and hold (+10.7 ps at FF) in one round. The whole sign-off run on that build passed the RTL check on the final netlist:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1091 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        36 of 36 items passed, 684 s

The same run failed two checks. The mutation check caught 25 of 30 mutants, one short of the 85% that it asks for, on a draw that the changed RTL moved (the survivors lie in the allocator, the probe window and the batch writer). The record check read a wire length of 626,610 um against the 647,661 um recorded for the old floorplan. The RTL check's 'tool:' row is out of ``signoff/pending``.

