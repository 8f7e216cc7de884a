==================================================
Hold buffers taken off late paths (not kept)
==================================================

This change to the top's ECO stage was tried on a copy of the build of commit a7bf96c and not kept, because the worst setup miss stayed where it was and hold at FF broke on the input port.

Cause
=====

In the build of commit a7bf96c the worst setup paths at SS after the final stage run from the output FIFO's head registers to ``out_data``. Two of them carry seven hold buffers, about 230 ps at SS, between the register and the pin:

.. code-block:: text

   460.24 ^ u_output_fifo.head_data_q[128]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   530.69 v u_output_fifo.head_data_q[128]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   570.91 v hold21283/Y (BUFx2_ASAP7_75t_R)
   ...
   760.14 v hold21284/Y (BUFx4_ASAP7_75t_R)
   810.41 ^ _22104_/Y (INVx1_ASAP7_75t_R)
   811.06 ^ out_data[128] (out)
    -71.13   slack (VIOLATED)

On ``out_data[149]`` the buffers stand after the output inverter, on a net that reaches only the pin. The routed database, timed on its ECO extraction, still had 53 ps of hold to spare on these outputs at FF in func and 106 ps in shift, so the buffers looked like the remains of hold repair on the global routes of the tree stage.

Change tried
============

Before its repairs, the ECO stage found the paths that fail setup in func at SS (70 endpoints on the final extraction, 369 hold buffers on the ECO's own), took their hold buffers out, and left hold repair to put back what the extracted checks of both modes asked for.

Results
=======

.. list-table::
   :header-rows: 1

   * - Top, final stage
     - Build of commit a7bf96c
     - Hold buffers taken off
   * - setup WNS at SS (ps)
     - -71.1
     - -71.3
   * - setup TNS at SS (ps)
     - -1,365
     - -1,305
   * - hold WNS at FF (ps)
     - -1.7
     - -19.5
   * - hold TNS at FF (ps)
     - -2.0
     - -337.1

``out_data[149]`` left the list of failing paths. On ``out_data[128]`` hold repair put the chain back where it was, since the same net feeds the next scan flip-flop's input, which is clocked later and needs the hold. Ten input port bits (``in_data[156]`` and others into the input port register) lost their hold buffers on the ECO's extraction and missed hold at FF by up to 19.5 ps on the final one.

Not checked
===========

The cause of the shared chain was not followed into the scan stitch, and no sign-off run was made on this layout.
