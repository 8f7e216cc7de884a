=================
Sign-off excerpts
=================

Lines from the sign-off command (signoff 1.6d), each failing item cut to one line. An item marked [listed] stood in ``signoff/pending`` at the time of the run. Both runs are on the release build of commit a00b89a (a clean clone, 8 threads), with ``--record``. The partition's run ended before the top's began, so the top's levels, power and IR checks read the partition's own run.

Partition, whole run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    2 of 2 items passed, 129 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 664 s
   PASS  routing      6 of 6 items passed, 844 s
   PASS  bench        12 of 12 items passed, 950 s
   PASS  electrical   13 of 13 items passed, 1004 s
   PASS  parasitics   3 of 3 items passed, 1005 s
   PASS  slack        36 of 36 items passed, 1007 s
   PASS  corners      11 of 11 items passed, 1007 s
   PASS  coverage     3 of 3 items passed, 1264 s
   PASS  rtl          6 of 6 items passed, 1342 s
   PASS  macros       15 of 15 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 1686 s
   PASS  gatesim      18 of 18 items passed, 1746 s
   PASS  exceptions   3 of 3 items passed, 1851 s
   PASS  constrained  19 of 19 items passed, 1851 s
   PASS  clocks       10 of 10 items passed, 1852 s
   PASS  sdc          20 of 20 items passed, 1852 s
   PASS  power        3 of 3 items passed, 1854 s
   PASS  ir           2 of 2 items passed, 1931 s
   OPEN  mutants      1 of 2 items passed, 2153 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent, 1 set aside) [listed]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vsu_partition (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record


Top, whole run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 472 s
   PASS  rtl          6 of 6 items passed, 665 s
   PASS  bench        14 of 14 items passed, 746 s
   PASS  crossings    8 of 8 items passed, 1044 s
   PASS  coverage     3 of 3 items passed, 1214 s
   PASS  gatesim      20 of 20 items passed, 1217 s
   PASS  lvs          7 of 7 items passed, 1439 s
   PASS  grid         7 of 7 items passed, 1815 s
   PASS  power        4 of 4 items passed, 3252 s
   PASS  macros       7 of 7 items passed, 3302 s
   PASS  parasitics   3 of 3 items passed, 3430 s
   FAIL  electrical   13 of 19 items passed, 3430 s
         fail slew/func/SS: 16 pins over; worst u_output_fifo.g_entry[4].stored_q[128]$_DFF_P_/SI 0.6985 ns (at most 0.32), u_part_2/scan_out 0.6985 ns (at most 0.32)
         fail slew/func/TT: 16 pins over; worst u_output_fifo.g_entry[4].stored_q[128]$_DFF_P_/SI 0.6604 ns (at most 0.32), u_part_2/scan_out 0.6604 ns (at most 0.32)
         fail slew/func/FF: 16 pins over; worst u_output_fifo.g_entry[4].stored_q[128]$_DFF_P_/SI 0.6411 ns (at most 0.32), u_part_2/scan_out 0.6411 ns (at most 0.32)
         fail slew/shift/SS: 16 pins over; worst u_output_fifo.g_entry[4].stored_q[128]$_DFF_P_/SI 0.6985 ns (at most 0.32), u_part_2/scan_out 0.6985 ns (at most 0.32)
         fail slew/shift/TT: 16 pins over; worst u_output_fifo.g_entry[4].stored_q[128]$_DFF_P_/SI 0.6604 ns (at most 0.32), u_part_2/scan_out 0.6604 ns (at most 0.32)
         fail slew/shift/FF: 16 pins over; worst u_output_fifo.g_entry[4].stored_q[128]$_DFF_P_/SI 0.6411 ns (at most 0.32), u_part_2/scan_out 0.6411 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 3431 s
         fail setup/func/SS: -0.059802 ns (at least 0), out_ready to u_output_fifo.u_head_gate.u_cell_clone_7/ENA; 32 of 20911 endpoints miss, by 0.9811 ns in all [listed]
   PASS  corners      11 of 11 items passed, 3431 s
   OPEN  mutants      1 of 2 items passed, 3542 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [listed]
   OPEN  ir           0 of 2 items passed, 4049 s
         fail drop/VDD: 2.0821 % (at most 1.5), 14.6 mV at u_part_1 (339.504, 60.48) [listed]
         fail drop/VSS: 1.8623 % (at most 1.5), 13 mV at u_part_1 (339.312, 60.483) [listed]
   PASS  exceptions   3 of 3 items passed, 4735 s
   PASS  constrained  19 of 19 items passed, 4735 s
   FAIL  clocks       16 of 17 items passed, 4735 s
         fail pending/*: nothing fails under the pending row vsu_top:clocks: remove the row
   PASS  sdc          23 of 23 items passed, 4736 s
   PASS  routing      6 of 6 items passed, 5178 s
   PASS  drc          3 of 3 items passed, 6863 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail vsu_partition: build/signoff/vsu_partition/report.json says OPEN [listed]
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsu_top (not signed off): 23 passed; failed: clocks, electrical; open: mutants, ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record


In the top's run the clocks check failed only on its pending row, which nothing under it failed any more; the row was then taken out of ``signoff/pending``.

