=============================================
Top GDS: a block's via cells overwrote the top's
=============================================

Fixed in commit 4bf6c25.

Failure
=======

Sign-off's LVS check of the release build of commit 376404b read one short in the top's GDS:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 924 s
         fail shorts: 1 shorts: VDD to VSS to _00045_ to _00129_ (the database has no metal on M4 at 0.732 130.650 um)

A top built with denser M5 straps failed the same way at the same point, with two other signal nets.

Cause
=====

The point lies on the M4 pad of one of the top grid's M2 to M5 via stacks. The GDS merge reads the top's DEF, which names its via cells after the DEF's vias, and then reads the partition's GDS with cells of the same name overwriting. With its 0.312 um straps and one-column stacks, the partition's DEF now defines ``VIA45_1_2_58_58`` with an M4 pad of 144 x 96 nm, where the top's DEF defines it with 104 x 24 nm:

.. code-block:: text

   top:       - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ...
   partition: - VIA45_1_2_58_58 + RECT M4 ( -72 -48 ) ( 72 48 ) + RECT M5 ( -72 -23 ) ( 72 23 ) ...

Every top via of that name then took the partition's pad in the GDS, and the larger pads touched neighbouring wires. The database, read from the DEF, kept the top's own via, so the routing checks passed.

Fix
===

The merge now renames, before it reads a GDS file, every cell of that file whose name clashes with a cell of this level's own layout that is not a macro, after the file's top cell. Only macro cells overwrite. The top's merge renamed 5 cells and the partition's none.

Result
======

The same routed top, with only the GDS merged again, passed sign-off's LVS check in a run of that check alone (``--only lvs,drc``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 613 s

The release build's whole sign-off run keeps the failing result, because its GDS was merged before the fix. Its DRC failures (M4.AUX.3, M4.S.1, M4.S.2, M4.W.3 and M5.AUX.3, from x = 497 um at y = 125 to 135 um) are likely on the same top via pads, but the DRC run on the re-merged GDS was stopped unfinished to free memory, so that was not confirmed.

On the top of commit 5e57ebc, merged with the fix, sign-off's DRC check alone failed one rule, M4.W.3, with 5,526 markers at the partitions' strap positions (x = 11, 16, 22, 27 um and on, 5.4 um apart in ``u_part_0``). They sit on the partition's own ``VIA45_1_5_58_58`` pads under its 0.312 um straps, 312 x 96 nm on M4, whose height is four times the 24 nm minimum. The partition's own DRC run passed and did not report that rule, and why the two differ was not found. A stack whose M4 pad is an odd multiple of 24 nm high is the likely fix, and has not been tried.
