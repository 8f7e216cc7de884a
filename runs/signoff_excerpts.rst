=================
Sign-off excerpts
=================

Lines from the sign-off command (signoff 1.6d), each failing item cut to one line. An item marked [listed] stood in ``signoff/pending`` at the time of the run. All runs are on the release build of commit f66f8f7 (a clean clone, 8 threads). The partition's run and the top's whole run were started side by side, so the top's levels check found no run of the partition's own, and its power and IR checks counted the partitions at 0 W. The top's power, ir and levels checks were run again once the partition's run had ended.

Partition, whole run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  crossings    2 of 2 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  parasitics   3 of 3 items passed, 1548 s
   PASS  electrical   13 of 13 items passed, 1549 s
   PASS  slack        36 of 36 items passed, 1551 s
   PASS  corners      11 of 11 items passed, 1551 s
   PASS  bench        12 of 12 items passed, 1882 s
   PASS  routing      6 of 6 items passed, 2127 s
   PASS  macros       15 of 15 items passed, 2263 s
   PASS  coverage     3 of 3 items passed, 2318 s
   PASS  power        3 of 3 items passed, 2420 s
   PASS  exceptions   3 of 3 items passed, 2493 s
   PASS  constrained  19 of 19 items passed, 2493 s
   PASS  clocks       10 of 10 items passed, 2494 s
   PASS  sdc          20 of 20 items passed, 2494 s
   PASS  ir           2 of 2 items passed, 2667 s
   OPEN  rtl          4 of 6 items passed, 2879 s
           fail registers: 1727 of 8795 registers' next states differ from the RTL: u_probe_side.u_probe_window.barrier, u_probe_side.u_probe_window.evt_stall... [listed]
           fail macros: 28 of 1256 macro inputs differ from the RTL: u_probe_side.u_vertex_table.g_bank[3].u_bank.u_macro/raddr_in[0], u_probe_side.u_vertex_t... [listed]
   PASS  drc          3 of 3 items passed, 2953 s
   PASS  gatesim      18 of 18 items passed, 3022 s
   PASS  mutants      2 of 2 items passed, 3582 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN vsu_partition (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, whole run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 116 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 347 s
   PASS  crossings    8 of 8 items passed, 952 s
   PASS  bench        14 of 14 items passed, 1050 s
   PASS  coverage     3 of 3 items passed, 1058 s
   PASS  grid         7 of 7 items passed, 1373 s
   PASS  lvs          7 of 7 items passed, 1626 s
   PASS  gatesim      20 of 20 items passed, 2037 s
   PASS  parasitics   3 of 3 items passed, 3199 s
   PASS  electrical   19 of 19 items passed, 3199 s
   OPEN  slack        41 of 42 items passed, 3200 s
           fail setup/func/SS: -0.009484 ns (at least 0), in_data[335] to u_input_stage.port_entry_q[274]$_DFF_P_/D; 36 of 20911 endpoints miss, by 0.1659 ns... [listed]
   PASS  corners      11 of 11 items passed, 3200 s
   PASS  placement    4 of 4 items passed, 3774 s
   PASS  power        4 of 4 items passed, 4077 s
   OPEN  mutants      1 of 2 items passed, 4774 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [listed]
   PASS  exceptions   3 of 3 items passed, 4919 s
   OPEN  clocks       11 of 16 items passed, 4919 s
           fail port_skew/func/SS/clk: 0.047718 ns (at most 0.03705), u_reset_sync_output.second_stage$_DFF_PN0_/CLK at 0.4522, mean 0.4999; 2 of 597 port reg... [listed]
           fail slew/func/TT: 66.278 ps (at most 60), u_input_stage.port_entry_q[54]$_DFF_P_/CLK; 43 of 9385 pins over [listed]
           fail port_skew/func/TT/clk: 0.055343 ns (at most 0.03705), u_reset_sync_output.second_stage$_DFF_PN0_/CLK at 0.3313, mean 0.3866; 2 of 597 port reg... [listed]
           fail port_skew/func/FF/clk: 0.061584 ns (at most 0.03705), u_reset_sync_output.second_stage$_DFF_PN0_/CLK at 0.2608, mean 0.3224; 2 of 597 port reg... [listed]
           fail slew/shift/TT: 66.278 ps (at most 60), u_input_stage.port_entry_q[54]$_DFF_P_/CLK; 43 of 9385 pins over [listed]
   PASS  constrained  19 of 19 items passed, 4919 s
   PASS  sdc          23 of 23 items passed, 4920 s
   PASS  macros       7 of 7 items passed, 4947 s
   OPEN  ir           1 of 2 items passed, 5270 s
           fail drop/VDD: 2.1416 % (at most 1.5), 15 mV at clkbuf_0__11499__clone_3 (224.586, 10.53) [listed]
   PASS  routing      6 of 6 items passed, 5470 s
   PASS  drc          3 of 3 items passed, 7154 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail vsu_partition: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsu_top (not signed off): 24 passed; failed: levels; open: mutants, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Top, power, ir and levels after the partition's run:

.. code-block:: text

   PASS  power        4 of 4 items passed, 449 s
   OPEN  ir           0 of 2 items passed, 1138 s
           fail drop/VDD: 2.1416 % (at most 1.5), 15 mV at clkbuf_0__11499__clone_3 (224.586, 10.53) [listed]
           fail drop/VSS: 1.8626 % (at most 1.5), 13 mV at u_part_1 (339.312, 60.483) [listed]
   OPEN  levels       0 of 1 items passed, 0 s
           fail vsu_partition: build/signoff/vsu_partition/report.json says OPEN [listed]
   SIGNOFF PARTIAL vsu_top (not signed off): 1 passed; open: ir, levels; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults, record

The partition's whole run on the build of commit bc4d951, the same partition, wrote its figures to ``runs/signoff.csv`` with ``--record`` and ended in ``SIGNOFF OPEN vsu_partition (not signed off): 26 passed; open: rtl``, the rtl check failing on the same 1,727 registers and 28 macro inputs.
