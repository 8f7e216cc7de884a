=================
Sign-off excerpts
=================

Lines from the sign-off command (signoff 1.6d) on the layout of commit 7309022, each failing item cut to one line. An item marked [listed] stands in ``signoff/pending`` with its figure and cause. The partition's run was made at commit 6b0039e, whose partition layout is the same; its one failure is a pending row under which nothing failed, which has since been removed. The top's whole run was ended when the machine ran out of memory with drc, mutants and the timing checks running together, so the remaining checks ran again without drc and levels.

Partition, whole run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    2 of 2 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 621 s
   FAIL  electrical   13 of 14 items passed, 622 s
           fail pending/*: nothing fails under the pending row vsu_partition:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 624 s
           fail setup/func/SS: -0.004258 ns (at least 0), tri_valid[0] to u_tri_index_gate.u_cell/ENA; 1 of 21646 endpoints miss, by 0.004258 ns in all [listed]
   PASS  corners      11 of 11 items passed, 624 s
   PASS  routing      6 of 6 items passed, 1378 s
   PASS  exceptions   3 of 3 items passed, 1418 s
   PASS  constrained  19 of 19 items passed, 1418 s
   PASS  clocks       10 of 10 items passed, 1418 s
   PASS  sdc          20 of 20 items passed, 1419 s
   PASS  bench        12 of 12 items passed, 1487 s
   PASS  coverage     3 of 3 items passed, 1499 s
   PASS  power        3 of 3 items passed, 1576 s
   PASS  macros       15 of 15 items passed, 1614 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  gatesim      18 of 18 items passed, 1822 s
   PASS  ir           2 of 2 items passed, 1839 s
   OPEN  rtl          4 of 6 items passed, 2031 s
           fail registers: 1727 of 8795 registers' next states differ from the RTL: u_probe_side.u_probe_window.barrier, u_probe_side.u_probe_window.leave_follow[10], u_probe_side.u_probe_window.leave_follow[11], u_probe_si
           fail macros: 28 of 1256 macro inputs differ from the RTL: u_probe_side.u_vertex_table.g_bank[3].u_bank.u_macro/raddr_in[0], u_probe_side.u_vertex_table.g_bank[3].u_bank.u_macro/raddr_in[1], u_probe_side.u_vertex_
   PASS  mutants      2 of 2 items passed, 2290 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsu_partition (not signed off): 24 passed; failed: electrical; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, whole run, ended by the machine's memory during its next checks:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   FAIL  equiv        5 of 6 items passed, 122 s
           fail macros: 8 of 1616 macro inputs differ from the synthesised netlist: u_part_7/scan_in, u_part_6/scan_in, u_part_5/scan_in, u_part_4/scan_in, u_part_3/scan_in and 3 more
   FAIL  rtl          5 of 6 items passed, 202 s
           fail macros: 8 of 1616 macro inputs differ from the RTL: u_part_7/scan_in, u_part_6/scan_in, u_part_5/scan_in, u_part_4/scan_in, u_part_3/scan_in and 3 more
   PASS  bench        14 of 14 items passed, 358 s
   PASS  gatesim      20 of 20 items passed, 444 s
   PASS  crossings    8 of 8 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 542 s
   PASS  placement    4 of 4 items passed, 546 s

Top, the remaining checks but drc and levels, in a second run:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 767 s
   OPEN  mutants      1 of 2 items passed, 1822 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see /var/cache/karisimbi/build/signoff/t_final/mutants/mutants.csv [listed]
   PASS  grid         7 of 7 items passed, 1837 s
   PASS  power        4 of 4 items passed, 2170 s
   PASS  parasitics   3 of 3 items passed, 2335 s
   OPEN  electrical   16 of 19 items passed, 2335 s
           fail slew/func/SS: 3 pins over; worst _27807_/A 0.3449 ns (at most 0.32), u_issue.issue_index_q[367]$_DFF_P_/SI 0.3338 ns (at most 0.32) [listed]
           fail slew/shift/SS: 3 pins over; worst _27807_/A 0.3449 ns (at most 0.32), u_issue.issue_index_q[367]$_DFF_P_/SI 0.3338 ns (at most 0.32) [listed]
           fail port_buffers: 40 ports meet logic with no buffer or pad between: in_data[144], in_data[145], in_data[146], in_data[147], in_data[148] and 35 more [listed]
   OPEN  slack        38 of 42 items passed, 2336 s
           fail setup/func/SS: -0.30169 ns (at least 0), out_ready to u_output_fifo.u_head_gate.u_cell/ENA; 223 of 20405 endpoints miss, by 5.116 ns in all [listed]
           fail output_setup/func/SS: -0.007143 ns (at least 0), u_output_fifo.head_data_q[3]$_DFF_P_/QN to out_data[3]; 2 of 293 endpoints miss, by 0.0124 ns in all [listed]
           fail setup/func/TT: -0.14 ns (at least 0), out_ready to u_output_fifo.u_head_gate.u_cell/ENA; 2 of 20405 endpoints miss, by 0.1994 ns in all [listed]
           fail setup/func/FF: -0.048459 ns (at least 0), out_ready to u_output_fifo.u_head_gate.u_cell/ENA; 1 of 20405 endpoints miss, by 0.04846 ns in all [listed]
   PASS  corners      11 of 11 items passed, 2336 s
   PASS  macros       7 of 7 items passed, 2994 s
   PASS  constrained  19 of 19 items passed, 3265 s
   FAIL  clocks       11 of 16 items passed, 3266 s
           fail port_skew/func/SS/clk: 0.10929 ns (at most 0.03705), u_output_fifo.head_data_q[97]$_DFF_P_/CLK at 0.3929, mean 0.5022; 512 of 581 port registers over
           fail slew/func/TT: 86.379 ps (at most 60), u_input_stage.port_entry_q[75]$_DFF_P_/CLK; 85 of 9385 pins over
           fail port_skew/func/TT/clk: 0.11078 ns (at most 0.03705), u_output_fifo.head_data_q[97]$_DFF_P_/CLK at 0.2751, mean 0.3859; 512 of 581 port registers over
           fail port_skew/func/FF/clk: 0.1087 ns (at most 0.03705), u_output_fifo.head_data_q[97]$_DFF_P_/CLK at 0.2119, mean 0.3206; 512 of 581 port registers over
           fail slew/shift/TT: 86.379 ps (at most 60), u_input_stage.port_entry_q[75]$_DFF_P_/CLK; 85 of 9385 pins over
   PASS  exceptions   3 of 3 items passed, 3266 s
   PASS  sdc          23 of 23 items passed, 3270 s
   OPEN  ir           0 of 2 items passed, 3531 s
           fail drop/VDD: 6.5663 % (at most 1.5), 46 mV at u_part_2 (562.416, 60.48) [listed]
           fail drop/VSS: 6.1824 % (at most 1.5), 43.3 mV at u_part_2 (562.224, 60.483) [listed]
   PASS  routing      6 of 6 items passed, 3717 s
   SIGNOFF FAIL vsu_top (not signed off): 10 passed; failed: clocks; open: mutants, ir, slack, electrical; not run: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, frozen,

