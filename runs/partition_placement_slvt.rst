===================================================
SLVT in the partition's placement repair (not kept)
===================================================

This change was tried on a copy of the build of commit bc4d951 and not kept. It met the placement target at both levels, but the top's routed setup fell from -15.4 to -104.4 ps.

Cause
=====

The partition's placement repairs setup on the placement estimate, where it meets (+23.1 ps), and then on a global-route trial, where the allocator's paths of about 20 logic levels miss by up to 38.0 ps. Both repairs leave SLVT out. The tree stage frees SLVT once its first pass misses, and the routed partition ends with 11.1% of its cells in SLVT against the limit of 35%.

Change tried
============

The partition's placement freed SLVT for the repair on the global-route trial only, as the tree stage does.

Results
=======

8 threads, the partition rebuilt from placement and the top from synthesis, since the top reads the partition's timing view.

.. list-table::
   :header-rows: 1

   * - 
     - Build of commit bc4d951
     - SLVT at placement
   * - partition setup WNS on global routes at placement (ps)
     - -38.0
     - +11.3
   * - partition SLVT share at placement
     - 0.0%
     - 8.8%
   * - partition final setup at SS / hold at FF (ps)
     - +16.2 / +11.1
     - +15.3 / +11.3
   * - partition SLVT share, final
     - 11.1%
     - 11.6%
   * - partition hold-buffer share, final
     - 3.59%
     - 3.89%
   * - top setup WNS on global routes at placement (ps)
     - -61.0
     - -17.0
   * - top setup WNS after the tree stage (ps)
     - -120.6
     - -221.8
   * - top final setup at SS (ps)
     - -15.4
     - -104.4
   * - top final setup TNS at SS (ps)
     - -595.5
     - -1,742.0
   * - top final hold at FF (ps)
     - +12.9
     - +11.5

The top's worst paths after the tree stage all run from ``out_ready`` into the output FIFO's head registers and head gate clones (-221.8 ps at ``u_output_fifo.u_head_gate.u_cell_clone_8``, -211.2 ps at ``head_last_q``). On the path to ``head_last_q`` the signal passes 12 buffers of the placement and tree-stage repairs, 426 ps from the pin to the register against 290 ps or so that the 370 ps input delay leaves. The new partition view changed the top's synthesis and timing-driven placement, and this placement strung the ``out_ready`` fan-out along the output pins. Review R12's miss is thus very sensitive to the top's placement, which any change to the partition view moves.

Not checked
===========

No sign-off run was made on this layout. Whether a planned buffer tree for ``out_ready`` would hold the top's setup through such changes was not tried.
