=====================================================
Top clock-pin slew: leaf nets split (not kept)
=====================================================

This change to the top's ECO stage was tried on a copy of the release build of commit f66f8f7 and not kept. It cleared the clock-pin slew limit, but more port registers then missed the port skew limit at TT and FF.

Cause
=====

Sign-off's clocks check on the build of commit bc4d951 failed the clock-pin slew at TT:

.. code-block:: text

   fail slew/func/TT: 66.618 ps (at most 60), u_input_stage.port_entry_q[54]$_DFF_P_/CLK; 46 of 9385 pins over

The 46 pins hang on three leaf nets of the input port register's gate clones. Each is driven by one BUFx12f and reaches 15 or 16 registers spread along the input pins. The ECO stage's SS slew at these pins read 66.0 to 66.4 ps, within 1 ps of sign-off's TT figure, and seven leaf nets read over 50 ps.

Change tried
============

Before its clock balance, the ECO stage gave each leaf net whose clock pins saw over 50 ps a copy of its driving buffer on the same input, which took the half of the registers further along the net's longer side. The balance that follows then saw the new arrivals.

Results
=======

.. list-table::
   :header-rows: 1

   * - Top
     - Release build of commit f66f8f7
     - Leaf nets split
   * - leaf nets split
     - 0
     - 7
   * - worst clock-pin slew at SS, flow (ps)
     - 66.4
     - 52.3
   * - flow setup at SS / hold at FF, final stage (ps)
     - -1.0 / +12.3
     - -1.1 / +13.2
   * - sign-off clock-pin slew at TT
     - 46 pins over 60 ps (build of commit bc4d951)
     - passes
   * - sign-off port registers over the skew limit at SS / TT / FF
     - 2 / 2 / 2 (build of commit bc4d951)
     - 2 / 10 / 26
   * - sign-off setup at SS (ps)
     - -9.5, TNS -166 (build of commit f66f8f7's scripts)
     - -11.3, TNS -130

The two registers that miss the skew limit in both builds are the output reset synchronizer's stages on a leaf of three registers, about 50 ps ahead of the mean at SS. Their own paths have 35 ps of setup to give, which is not enough to move them 25 ps later at FF.

Not checked
===========

The split moved the input port registers' clocks earlier at TT and FF than the balance at SS allows for. Balancing those registers at FF as well was not tried.
