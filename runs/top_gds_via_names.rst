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

The release build's whole sign-off run keeps the failing result, because its GDS was merged before the fix.
