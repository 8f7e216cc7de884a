==========================================================
Top: port cones and clock trees in the pin strip
==========================================================

Nine runs of the top, 8 threads, on the partition built from the reset and sweep changes, its fanout limit of 64 and its 24 nm macro via pads. Each run kept the changes of the one before.

First run: the head's bank bits in the spine
=============================================

The first run on the new RTL read -71.2 ps on global routes at placement, where the release build of commit 376404b read +6.2 ps. Every failing path ran from ``out_ready`` to the bank bits of the head's west half:

.. code-block:: text

   out_ready (input port clocked by clk) -> u_output_fifo.g_head_half[0].bank_q[1]    -71.24
   ... 6 buffers, then OAI21, AND2, AO32 ...

The eight copies of ``g_head_half[0].bank_q`` stood at y = 113 to 116 um, in the spine, where those of the east half stood in the pin strip. The floorplan puts into the port region every register that an input pin reaches through at most two gates, and synthesis of this RTL gave ``out_ready`` three gates to the west half's bank bits, so they were left to the placer, which pulled them to the banks in the spine. The input cones now reach registers through three gates (752 input and 571 output cells in the regions).

Second run: trees in the channel mouths
=======================================

With the bank bits in the strip, the flow's final stage read -1.4 ps. A look at the routed clock leaves found each tree below a gate clone in the strip driven from far off:

.. code-block:: text

   leaf net                      HPWL (um)  registers  driver at x (um)  registers at x (um)
   clknet_0__11521__clone_19       100.7        16         230.1            311.6 to 321.4
   clknet_0__11519__clone_7         99.7        16         457.6            537.0 to 550.9
   clknet_leaf_0__11521__clone_4   107.8         9          11.4             88.2 to 115.7

The buffers sat in the channel mouths and at the west end, where the strip leaves the regions. A run of the tree stage alone showed that the tree builder had put them there itself, before any legalization, and that it did so with the regions set to suggested as well. With the regions removed, the same leaf's buffer stood at x = 311.8 um and the tree builder reported 23.5 ps of slew at its registers instead of 151.0 ps, and 51 um of wire instead of 221. The tree stage now lifts the regions while it builds the trees and draws them again after, with the same boxes and members, before the trees' cells join the regions of their loads.

Third run: sign-off's clocks and slack checks alone
===================================================

``signoff run --only clocks,slack`` on the third run:

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.024614 ns, out_ready to u_output_fifo.g_head_half[0].bank_q[2]/D; 17 of 20952 endpoints miss
                 fail hold/shift/SS, TT, FF: -0.029203 ns, scan_in[8] to u_apb_slave.request_write/SI; 1 of 20892 endpoints miss
   OPEN  clocks  pass slew/func/TT: 23.307 ps (at most 60)
                 pass port_skew/func/SS/clk: 0.01593 ns; TT/clk: 0.032335 ns
                 fail port_skew/func/FF/clk: 0.043808 ns (at most 0.03705), u_output_fifo.g_head_half[0].bank_q[1]/CLK at 0.2666, mean 0.3104; 8 of 602 port registers over

The clock slew check passes, where the release build of commit 376404b read 64.0 ps, and 8 port registers miss the skew limit at FF against 82. The worst of the eight is a bank bit of the head's west half, and the ECO stage balanced the port registers at SS only. The first flop of chain 8 changed with the APB slave's new synchronizer stages.

ECO changes
===========

A fourth run gave a port register one link where it stood over 25 ps ahead of the port registers' own mean at FF. None qualified: timed in the flow, the port registers at FF stand together (the bank bits 9.3 ps ahead of their mean, at 272.5 ps), while the partitions' registers arrive at about 306 ps (their pins' 149.0 ps and the fast view's tree). The port registers as a whole stand about 34 ps before the partitions at FF and on the mean at SS, since the top's clock paths are more wire than the partitions' trees and speed up less from SS to FF. Moving them all later would cost every output port path the same at SS, and that was not done. The rule was dropped.

A fifth run had three changes in the ECO stage:

* An input port register with under 30 ps of setup on its input, timed without the derates, gets one link where that keeps it within 20 ps after the SS target. The eight bank bits got one link, in one chain.
* ``scan_in[8]`` gets the same eight buffers and 70 ps of hold margin as the other scan inputs, counted from ``pclk``'s mean.
* Hold buffers on paths that miss setup, left by the tree stage's hold repair on global routes before this stage balanced the clocks again, went where the hold slack through them stayed over 10 ps without their delay at SS. 319 stood on such paths and 80 went, and the final stage read -0.1 ps (TNS -0.1 ps) and +3.3 ps hold at FF. But every one of them stood on a port path, and flat timing, which counts the ports from the mean clock of both levels, then failed hold:

  .. code-block:: text

     FAIL  flat_hold_func_slow: -9.6 (>= 0) and no pending row      in_data[291] -> u_input_stage.port_entry_q[285]
     FAIL  flat_hold_shift_slow: -9.6 (>= 0) and no pending row
     FAIL  flat_hold_shift_fast: -10.3 (>= 0) and no pending row

  With port paths left out no buffer qualified, and with a 30 ps margin one did, so this step was not kept. The sixth run, the one signed off, has the first two changes alone.

Results
=======

.. list-table::
   :header-rows: 1

   * - Top
     - First run
     - Cones three gates deep
     - Trees with the regions lifted
     - Fifth run, hold buffers taken off
   * - setup WNS on global routes at placement (ps)
     - -71.2
     - -36.4
     - -36.4 (placement unchanged)
     - -36.4
   * - setup WNS / TNS after the final stage, SS (ps)
     - -11.6 / -170.1
     - -1.4 / -6.2
     - -7.7 / -112.1
     - -0.1 / -0.1
   * - hold WNS after the final stage, FF (ps)
     - +12.9
     - +13.0
     - +13.5
     - +3.3 (``out_data[61]``)
   * - largest slew at a register in the tree stage (ps)
     - not read
     - 151.0
     - 31.9
     - 31.9
   * - tap spread, SS (ps)
     - 18.5
     - 13.3
     - 16.1
     - 15.1
   * - hold buffers (share of the top's cell area)
     - 5,049 (5.89%)
     - 4,680 (5.65%)
     - 4,353 (5.17%)
     - 4,278 (5.12%)

In the third run the worst setup paths moved to the head's data registers and ``out_data``, where five hold buffers from the tree stage's hold repair stand on one path (data_q[21] to out_data[149], -7.7 ps).

Sign-off of the sixth run
=========================

The sixth run (commit fa4a205, the build of commit 121ae52) went to a whole sign-off run, which was stopped after 51 minutes, before DRC and IR, when the flow was to change again:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1503 s     25 of 30 [listed]
   FAIL  electrical   15 of 19 items passed, 2113 s
         fail slew/func/SS: 2 pins over; worst load_slew25622/A 0.4074 ns (at most 0.32), u_input_stage.port_entry_q[82]/SE 0.3735 ns
   OPEN  slack        41 of 42 items passed, 2114 s
         fail setup/func/SS: -0.010267 ns, out_ready to u_output_fifo.g_head_half[0].bank_q[2]/D; 13 of 20952 endpoints miss [listed]
   PASS  lvs          7 of 7 items passed, 2583 s
   PASS  clocks       16 of 16 items passed, 2857 s
   PASS  power        4 of 4 items passed, 3071 s

The clocks check passed, port skew at FF included, and hold passed everywhere, ``scan_in[8]`` included. The bank bits' link took out_ready's miss from -24.6 to -10.3 ps. The electrical failure is on the scan-enable tree: ``load_slew25391``, a BUFx2 from placement's repair, stood in the channel mouth at x = 224 um and drove ``port_entry_q[82]`` at x = 105 um and another buffer at x = 11 um. Repair puts its new buffers outside the regions, as the tree builder did.

Three more runs changed the ECO stage:

* The regions lifted from the scan-enable tree's repair through the last setup and hold repairs: -138.8 ps of setup after the ECO stage, not kept.
* The regions lifted for the scan-enable tree's repair alone: the same figures and the same two pins as the sixth run.
* With that, each tree buffer over 50 um from the centre of its loads moved to that centre before the repair (44 buffers): setup +1.5 ps at SS and hold +6.1 ps at FF after the final stage, and three pins of the tree still over the limit in the final stage's report (391, 362 and 361 ps at SS). This run, commit 85b1be0, is the one signed off; its figures are in the README and ``runs/signoff_excerpts.rst``.
