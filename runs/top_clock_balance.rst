========================================
Port reference and clock balance, top
========================================

On the build of commit f82a49f the top's sign-off read setup at SS of -127.2 ps, where the flow's final stage read -71.8 ps on the same layout. The worst paths in sign-off ran from ``out_ready`` into the enables of the output FIFO's head gate clones, and sign-off's clock check found the port registers 99.6 ps from the mean clock arrival against 37 ps.

Cause
=====

Two faults of the flow, found by timing the final database in a session of its own.

- The SDC takes its port reference, the register clocked nearest the mean arrival, from the parasitics that are loaded when it is read. The route, ECO and final stages of both levels read the SDC before any parasitics, so the mean was taken without wires (284.5 ps against 462.0 ps on the extraction) and the chosen register was clocked about 90 ps before the mean once wired. The flow therefore timed the inputs 90 ps early and the outputs 90 ps late against sign-off. Read again on the extraction, the same database gave -117.5 ps, close to sign-off.
- The tree stage balances the top's registers to the partitions on global routes. Routed and extracted, the trees along the pins came out up to 90 ps faster than that estimate, so the port registers and the gates ahead of them were clocked early. For the head gate's clone 6:

.. code-block:: text

   on global routes: south strip, 16 registers behind u_output_fifo.u_head_gate.u_cell_clone_6 at 490.5 ps against 490.2
   extracted (final):                                  u_cell_clone_6 CLK 332.6 regs mean 405.3, partitions 497.1

A gate clocked early loses the same amount on its enable path, which starts at the port reference. The head gate's clones of 32 registers also spread over 94 um of pins, and the tree of one took 190 ps.

Fix
===

- Commit 2aba943: every stage after the clock tree reads the SDC on the wires that it times with (global routes or the extraction) and loads them again after it. Flat timing reads its SPEFs again after the SDC.
- Commit 1548e96: the ECO stage measures every clock gate's registers, and the registers on each tap, on the extraction, and adds buffers ahead of them until their mean arrival meets the partitions' again (568 groups, 618 buffers). A gate whose enable still misses setup gets one buffer more where its registers' own paths leave room (20 gates). The top's gates are cloned down to 16 registers and are SLVT, whose enable setup at SS is 7 ps shorter than LVT's.

A buffer at every triangle input that meets logic, added at placement for sign-off's port-buffer rule, was tried in the same round and not kept. It moved the input stage, and the ECO stage ended at -65.7 ps.

Results
=======

Flow figures of the top at SS, extracted, except where marked. Runs 1 to 4 are builds on the way to commit 1548e96, on the partition built with the SDC fix.

.. list-table::
   :header-rows: 1

   * - Top
     - Commit f82a49f
     - Run 1: SDC on wires, clones of 16
     - Run 2: and ECO balance
     - Run 3: and port buffers, SLVT gates, skew
     - Run 4 (commit 1548e96): run 2 and SLVT gates, skew
   * - setup WNS, final (ps)
     - -71.8
     - -72.0
     - -17.3
     - -65.7 (ECO stage)
     - -19.7
   * - setup TNS, final (ps)
     - -1,450
     - -2,681
     - -350
     - not run
     - -412
   * - hold WNS at FF, final (ps)
     - -2.0
     - +5.3
     - +12.0
     - +11.5 (ECO stage)
     - +11.4
   * - hold buffers, share of cell area
     - 9.86%
     - 8.97%
     - 10.04%
     - not run
     - 9.41%
   * - unit skew, flow figure (ps)
     - 131.3
     - not read
     - 49.3
     - not run
     - 66.6
   * - top registers' mean arrival against the partitions' (ps)
     - 472.8 / 490.5
     - 478.3 / not read
     - 496.2 / 497.4
     - not run
     - 505.8 / 505.2

Run 4 was kept, although run 2 read 2.4 ps better, because its gate enables are 6 ps better and the worst paths now end on the head's bank copies (``out_ready`` into ``head_last_q`` and ``head_bank_q``, -19.7 to -11 ps). The hold-buffer share is still over 7%. The top's placement on global routes reads -61.0 ps since the partition's views changed with the SDC fix, which moved the timing-driven placement (``out_ready`` into the same registers, ideal clocks).

Not checked here: sign-off's own figures for run 4, which a whole sign-off run of commit 1548e96 gives (see the run table).
