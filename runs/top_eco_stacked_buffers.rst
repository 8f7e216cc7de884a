===========================================
Top ECO stage: stacked setup buffers removed
===========================================

Kept in commit a34b7e4.

Cause
=====

On the top of commit 8776916 the worst path ran from ``out_ready`` through four buffers before its first gate. Three of them stood on one spot, each with a single load, and took 15 to 19 ps apiece. They were left by the setup repair at placement, whose loads had moved since, and no later repair took them out.

.. code-block:: text

   903.5  rebuffer12657/Y (BUFx6f)   x = 673.6 um, at the pin
   926.4  rebuffer1180/Y  (BUFx6f)   x = 616.8 um
   941.7  rebuffer1181/Y  (BUFx6f)   x = 616.5 um
   957.1  rebuffer1182/Y  (BUFx6f)   x = 616.5 um
   986.7  remap19853/Y    (OR2x6)

Change
======

Before its repairs, the ECO stage removes every setup buffer whose input net has that buffer as its only load and is driven by another buffer less than 2 um away. Such a buffer adds a stage and no drive. Hold buffers, the tree's buffers and cells held by dont_touch are left alone.

Results
=======

One build, partition of commit 8776916, 8 threads, SS:

.. list-table::
   :header-rows: 1

   * - Top after the final stage
     - Before
     - After
   * - stacked buffers removed
     - 0
     - 641
   * - setup WNS (ps)
     - -50.9
     - -38.2
   * - setup TNS (ps)
     - -2,622
     - -337
   * - hold WNS at FF (ps)
     - +12.2
     - +12.2

The remaining miss was on the head gate's shared enable, which ``top_output_head_halves.rst`` removed.
