=================
Sign-off excerpts
=================

Lines from the sign-off command (signoff 1.6d), each failing item cut to one line. An item marked [listed] stood in ``signoff/pending`` at the time of the run. The partition's runs are on the build of commit 121ae52 and the top's on that of commit 29e8888 (8 threads), all with ``--record``; the partition's files are the same in both builds. The partition's first run read the pending list of commit 4c03c09, the partition's second run that of commit 9119069, and the top's that of commit 29e8888. The partition's runs ended before the top's began, so the top's levels, power and IR checks read the partition's own run. The top's run was made in a clone of commit 29e8888 with a copy of the build folder.

Partition, first whole run, on the bench list before commit 121ae52 (the same layout):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2364 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent, 1 set aside) [listed]
   SIGNOFF OPEN vsu_partition (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Partition, whole run, with the inserts run in its bench list:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  crossings    2 of 2 items passed, 525 s
   PASS  rtl          6 of 6 items passed, 606 s
   PASS  electrical   19 of 19 items passed, 684 s
   PASS  parasitics   3 of 3 items passed, 688 s
   PASS  slack        36 of 36 items passed, 690 s
   PASS  corners      11 of 11 items passed, 690 s
   PASS  bench        13 of 13 items passed, 782 s
   PASS  macros       15 of 15 items passed, 831 s
   PASS  routing      6 of 6 items passed, 1101 s
   PASS  exceptions   3 of 3 items passed, 1396 s
   PASS  clocks       10 of 10 items passed, 1397 s
   PASS  constrained  19 of 19 items passed, 1397 s
   PASS  sdc          20 of 20 items passed, 1397 s
   PASS  coverage     3 of 3 items passed, 1440 s
   PASS  drc          3 of 3 items passed, 1731 s
   PASS  power        3 of 3 items passed, 1766 s
   PASS  gatesim      20 of 20 items passed, 1797 s
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  mutants      2 of 2 items passed, 2242 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, whole run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  rtl          6 of 6 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 731 s
   PASS  coverage     3 of 3 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 845 s
   PASS  placement    4 of 4 items passed, 1060 s
   PASS  crossings    8 of 8 items passed, 1403 s
   OPEN  mutants      1 of 2 items passed, 1406 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [listed]
   PASS  power        4 of 4 items passed, 1540 s
   PASS  grid         7 of 7 items passed, 1902 s
   PASS  parasitics   3 of 3 items passed, 2159 s
   OPEN  electrical   17 of 19 items passed, 2159 s
         fail slew/func/SS: 3 pins over; worst load_slew25447/A 0.3744 ns (at most 0.32), u_input_stage.port_entry_q[92]$_DFF_P_/SE 0.3454 ns (at most 0.32) [listed]
         fail slew/shift/SS: 3 pins over; worst load_slew25447/A 0.3744 ns (at most 0.32), u_input_stage.port_entry_q[92]$_DFF_P_/SE 0.3454 ns (at most 0.32) [listed]
   OPEN  slack        41 of 42 items passed, 2162 s
         fail setup/func/SS: -0.010373 ns (at least 0), out_ready to u_output_fifo.g_head_half[0].bank_q[2]$_DFFE_PP_/D; 14 of 20952 endpoints miss, by 0.05611 ns in all [listed]
   PASS  corners      11 of 11 items passed, 2164 s
   PASS  macros       7 of 7 items passed, 2259 s
   PASS  lvs          7 of 7 items passed, 2684 s
   FAIL  clocks       15 of 16 items passed, 3177 s
         fail port_skew/func/FF/clk: 0.03775 ns (at most 0.03705), u_output_fifo.g_head_half[0].data_q[37]$_DFF_P_/CLK at 0.2729, mean 0.3106; 26 of 602 port registers over
   PASS  exceptions   3 of 3 items passed, 3177 s
   PASS  constrained  19 of 19 items passed, 3177 s
   PASS  sdc          23 of 23 items passed, 3178 s
   FAIL  ir           0 of 2 items passed, 3886 s
         fail drop/VDD: 1.716 % (at most 1.5), 12 mV at u_part_5 (339.696, 203.168)
         fail drop/VSS: 1.8517 % (at most 1.5), 13 mV at u_part_5 (339.312, 203.178)
   PASS  routing      6 of 6 items passed, 4425 s
   (the run's DRC, levels and record checks had not ended when this was written)
