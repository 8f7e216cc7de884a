=================
Sign-off excerpts
=================

Lines from the sign-off command (signoff 1.6d), each failing item cut to one line. An item marked [listed] stood in ``signoff/pending`` at the time of the run. Both runs are on the release build of commit 376404b (a clean clone, 8 threads), with ``--record``; the top's run read the pending list of commit 2e88fcf. The partition's run ended before the top's began, so the top's levels, power and IR checks read the partition's own run.

Partition, whole run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    2 of 2 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  rtl          6 of 6 items passed, 459 s
   PASS  parasitics   3 of 3 items passed, 538 s
   PASS  electrical   13 of 13 items passed, 538 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  corners      11 of 11 items passed, 539 s
   PASS  bench        12 of 12 items passed, 650 s
   PASS  routing      6 of 6 items passed, 1105 s
   PASS  exceptions   3 of 3 items passed, 1319 s
   PASS  constrained  19 of 19 items passed, 1319 s
   PASS  clocks       10 of 10 items passed, 1319 s
   PASS  sdc          20 of 20 items passed, 1320 s
   PASS  coverage     3 of 3 items passed, 1377 s
   PASS  macros       15 of 15 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  gatesim      18 of 18 items passed, 1662 s
   PASS  power        3 of 3 items passed, 1826 s
   PASS  ir           2 of 2 items passed, 1918 s
   OPEN  mutants      1 of 2 items passed, 2101 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent, 1 set aside) [listed]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vsu_partition (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, whole run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  rtl          6 of 6 items passed, 104 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  placement    4 of 4 items passed, 514 s
   PASS  bench        14 of 14 items passed, 549 s
   PASS  coverage     3 of 3 items passed, 827 s
   FAIL  lvs          6 of 7 items passed, 924 s
         fail shorts: 1 shorts: VDD to VSS to _00045_ to _00129_ (the database has no metal on M4 at 0.732 130.650 um)
   PASS  gatesim      20 of 20 items passed, 1014 s
   PASS  crossings    8 of 8 items passed, 1072 s
   PASS  grid         7 of 7 items passed, 2283 s
   PASS  macros       7 of 7 items passed, 2568 s
   PASS  parasitics   3 of 3 items passed, 2738 s
   PASS  electrical   19 of 19 items passed, 2739 s
   OPEN  slack        41 of 42 items passed, 2740 s
         fail setup/func/SS: -0.005938 ns (at least 0), in_data[103] to u_input_stage.port_entry_q[132]$_DFF_P_/D; 2 of 20921 endpoints miss, by 0.0102 ns in all [listed]
   PASS  corners      11 of 11 items passed, 2740 s
   OPEN  mutants      1 of 2 items passed, 3079 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [listed]
   PASS  exceptions   3 of 3 items passed, 3373 s
   PASS  constrained  19 of 19 items passed, 3373 s
   FAIL  clocks       13 of 16 items passed, 3373 s
         fail slew/func/TT: 64.023 ps (at most 60), u_output_fifo.g_head_half[0].data_q[125]$_DFF_P_/CLK; 16 of 9390 pins over
         fail port_skew/func/FF/clk: 0.045186 ns (at most 0.03705), u_output_fifo.g_head_half[0].bank_q[7]$_DFFE_PP_/CLK at 0.271, mean 0.3162; 82 of 602 port registers over
         fail slew/shift/TT: 64.023 ps (at most 60), u_output_fifo.g_head_half[0].data_q[125]$_DFF_P_/CLK; 16 of 9390 pins over
   PASS  sdc          23 of 23 items passed, 3373 s
   PASS  power        4 of 4 items passed, 3502 s
   OPEN  ir           1 of 2 items passed, 4067 s
         fail drop/VDD: 2.4404 % (at most 1.5), 17.1 mV at clkbuf_2_1__f_htree_tap_south_gates (231.903, 10.53) [listed]
   PASS  routing      6 of 6 items passed, 4289 s
   FAIL  drc          3 of 8 items passed, 4891 s
         fail rule/M4.AUX.3: 12391 of 'M4 may not bend' at (497.46, 125.86) in vsu_top, (497.60, 125.86) in vsu_top, (502.86, 125.86) in vsu_top and 12388 more; stock blocks have none
         fail rule/M4.S.1: 12530 of 'Min. vertical spacing between M4 : 24nm' at (497.72, 132.52) in vsu_top, (497.72, 132.50) in vsu_top, (497.72, 134.68) in vsu_top and 12527 more; stock blocks have none
         fail rule/M4.S.2: 1998 of 'Min. horizontal spacing between M4 : 40nm' at (497.80, 135.23) in vsu_top, (497.83, 135.23) in vsu_top, (497.65, 135.28) in vsu_top and 1995 more; stock blocks have none
         fail rule/M4.W.3: 37612 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (497.46, 130.68) in vsu_top, (497.60, 130.68) in vsu_top, (502.86, 130.68) in vsu_top and 37609 more; stock blocks have none
         fail rule/M5.AUX.3: 76362 of 'M5 may not bend' at (502.87, 130.70) in vsu_top, (502.99, 130.70) in vsu_top, (503.06, 130.93) in vsu_top and 76359 more; stock blocks have none
   OPEN  levels       0 of 1 items passed, 0 s
         fail vsu_partition: build/signoff/vsu_partition/report.json says OPEN [listed]
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsu_top (not signed off): 22 passed; failed: drc, lvs, clocks; open: mutants, ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's LVS and DRC failures come from the GDS merge, which gave the top's vias the partition's via cells of the same names (``top_gds_via_names.rst``). Its clock items are listed in ``signoff/pending`` since this run.

Runs of single checks after the release build, each with its own ``--out``:

.. code-block:: text

   release build's layout, GDS merged again with commit 4bf6c25 (--only lvs,drc; drc stopped unfinished to free memory)
   PASS  lvs          7 of 7 items passed, 613 s

   top of commit 5e57ebc, M5 straps every 2.7 um, GDS merged with the fix (--only ir,lvs, then lvs,drc,grid,routing, then drc)
   FAIL  ir           2 of 3 items passed, 1479 s
         fail pending/*: nothing fails under the pending row vsu_top:ir: remove the row
   PASS  lvs          7 of 7 items passed, 681 s
   PASS  grid         7 of 7 items passed, 806 s
   PASS  routing      6 of 6 items passed, 1856 s
   FAIL  drc          3 of 4 items passed, 2592 s
         fail rule/M4.W.3: 5526 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (221.54, 14.50) in vsu_top ...

The LVS line of the second top comes from its run with the merge fix; an earlier run of ``--only ir,lvs`` on that top, merged before the fix, failed LVS with the same short as the release build.
