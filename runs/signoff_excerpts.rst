=================
Sign-off excerpts
=================

Lines from the sign-off command (signoff 1.6d), each failing item cut to one line. An item marked [listed] stood in ``signoff/pending`` at the time of the run. The whole runs at both levels are those of the release build of commit a7bf96c (``make signoff`` from a clean clone, 8 threads). The top's partial run is on the build of commit f82a49f, whose ECO stage repairs the clock-gate enables and whose sign-off configuration gives the scan ports their func budget.

Partition, whole run (release build of commit a7bf96c):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  crossings    2 of 2 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  equiv        6 of 6 items passed, 961 s
   PASS  electrical   13 of 13 items passed, 1466 s
   PASS  parasitics   3 of 3 items passed, 1468 s
   PASS  slack        36 of 36 items passed, 1471 s
   PASS  corners      11 of 11 items passed, 1471 s
   PASS  routing      6 of 6 items passed, 1533 s
   PASS  coverage     3 of 3 items passed, 1612 s
   PASS  bench        12 of 12 items passed, 2073 s
   PASS  exceptions   3 of 3 items passed, 2593 s
   PASS  clocks       10 of 10 items passed, 2594 s
   PASS  constrained  19 of 19 items passed, 2594 s
   PASS  sdc          20 of 20 items passed, 2595 s
   PASS  macros       15 of 15 items passed, 2670 s
   PASS  power        3 of 3 items passed, 3155 s
   PASS  gatesim      18 of 18 items passed, 3159 s
   PASS  drc          3 of 3 items passed, 3194 s
   PASS  ir           2 of 2 items passed, 3326 s
   OPEN  rtl          4 of 6 items passed, 3514 s
           fail registers: 1724 of 8759 registers' next states differ from the RTL: u_probe_side.u_probe_window.barrier, u_probe_side.u_probe_window.leave_follow[10], u_probe_side.u_probe_window.leave_follow[11], u_probe_side.u_pr...
           fail macros: 28 of 1256 macro inputs differ from the RTL: u_probe_side.u_vertex_table.g_bank[3].u_bank.u_macro/raddr_in[0], u_probe_side.u_vertex_table.g_bank[3].u_bank.u_macro/raddr_in[1], u_probe_side.u_vertex_table.g...
   PASS  mutants      2 of 2 items passed, 3760 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN vsu_partition (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, whole run (release build of commit a7bf96c). The sdc failure was mended in commit f82a49f and the record failure by the row that a partial run with ``--record`` wrote to ``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  rtl          6 of 6 items passed, 170 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  bench        14 of 14 items passed, 1237 s
   PASS  crossings    8 of 8 items passed, 1419 s
   PASS  coverage     3 of 3 items passed, 1576 s
   PASS  gatesim      20 of 20 items passed, 1643 s
   OPEN  mutants      1 of 2 items passed, 2394 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see /var/cache/karisimbi/release/signoff/vsu_top/mutants/mutants.csv [listed]
   PASS  placement    4 of 4 items passed, 2849 s
   PASS  lvs          7 of 7 items passed, 3397 s
   PASS  power        4 of 4 items passed, 3766 s
   OPEN  electrical   12 of 19 items passed, 4218 s
           fail slew/func/SS: 129 pins over; worst u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_8/ENA 0.6027 ns (at most 0.32), u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_7/ENA 0.6006 ns (at most 0.32) [listed]
           fail slew/func/TT: 101 pins over; worst u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_8/ENA 0.5113 ns (at most 0.32), u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_7/ENA 0.5089 ns (at most 0.32) [listed]
           fail slew/func/FF: 89 pins over; worst u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_8/ENA 0.4709 ns (at most 0.32), u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_7/ENA 0.4683 ns (at most 0.32) [listed]
           fail slew/shift/SS: 129 pins over; worst u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_8/ENA 0.6027 ns (at most 0.32), u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_7/ENA 0.6006 ns (at most 0.32) [listed]
           fail slew/shift/TT: 101 pins over; worst u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_8/ENA 0.5113 ns (at most 0.32), u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_7/ENA 0.5089 ns (at most 0.32) [listed]
           fail slew/shift/FF: 89 pins over; worst u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_8/ENA 0.4709 ns (at most 0.32), u_output_fifo.g_entry[4].u_entry_gate.u_cell_clone_7/ENA 0.4683 ns (at most 0.32) [listed]
           fail port_buffers: 19 ports meet logic with no buffer or pad between: in_data[144], in_data[145], in_data[146], in_data[149], in_data[150] and 14 more [listed]
   PASS  parasitics   3 of 3 items passed, 4220 s
   OPEN  slack        40 of 42 items passed, 4222 s
           fail setup/func/SS: -0.12922 ns (at least 0), out_ready to u_output_fifo.u_head_gate.u_cell_clone_3/ENA; 151 of 20652 endpoints miss, by 4.084 ns in all [listed]
           fail setup/func/TT: -0.02778 ns (at least 0), out_ready to u_output_fifo.u_head_gate.u_cell_clone_3/ENA; 1 of 20652 endpoints miss, by 0.02778 ns in all [listed]
   PASS  corners      11 of 11 items passed, 4222 s
   PASS  grid         7 of 7 items passed, 4756 s
   PASS  macros       7 of 7 items passed, 4927 s
   OPEN  ir           0 of 2 items passed, 5269 s
           fail drop/VDD: 2.0829 % (at most 1.5), 14.6 mV at u_part_1 (339.504, 60.48) [listed]
           fail drop/VSS: 1.8629 % (at most 1.5), 13 mV at u_part_1 (339.312, 60.483) [listed]
   PASS  exceptions   3 of 3 items passed, 6472 s
   OPEN  clocks       11 of 16 items passed, 6472 s
           fail port_skew/func/SS/clk: 0.09956 ns (at most 0.03705), u_output_fifo.head_data_q[103]$_DFF_P_/CLK at 0.374, mean 0.4736; 501 of 597 port registers over [listed]
           fail slew/func/TT: 70.178 ps (at most 60), u_input_stage.port_entry_q[38]$_DFF_P_/CLK; 61 of 9385 pins over [listed]
           fail port_skew/func/TT/clk: 0.091075 ns (at most 0.03705), u_output_fifo.head_data_q[103]$_DFF_P_/CLK at 0.2748, mean 0.3659; 536 of 597 port registers over [listed]
           fail port_skew/func/FF/clk: 0.083533 ns (at most 0.03705), u_output_fifo.head_data_q[103]$_DFF_P_/CLK at 0.2214, mean 0.3049; 558 of 597 port registers over [listed]
           fail slew/shift/TT: 70.178 ps (at most 60), u_input_stage.port_entry_q[38]$_DFF_P_/CLK; 61 of 9385 pins over [listed]
   PASS  constrained  19 of 19 items passed, 6472 s
   FAIL  sdc          22 of 23 items passed, 6473 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns against the mean clock arrival at SS)
   PASS  routing      6 of 6 items passed, 7181 s
   FAIL  drc          3 of 4 items passed, 10644 s
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (651.52, 100.66) in vsu_top, (651.48, 100.66) in vsu_top, (205.69, 160.70) in vsu_top and 1 more; stock blocks have none
   OPEN  levels       0 of 1 items passed, 0 s
           fail vsu_partition: build/signoff/vsu_partition/report.json says OPEN [listed]
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vsu_top: run once with --record, and commit it
   SIGNOFF FAIL vsu_top (not signed off): 21 passed; failed: drc, sdc, record; open: mutants, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Top, electrical, slack, sdc and clocks (build of commit f82a49f):

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 1547 s
           fail port_buffers: 19 ports meet logic with no buffer or pad between: in_data[144], in_data[145], in_data[146], in_data[149], in_data[150] and 14 more [listed]
   OPEN  slack        40 of 42 items passed, 1548 s
           fail setup/func/SS: -0.12718 ns (at least 0), out_ready to u_output_fifo.u_head_gate.u_cell_clone_3/ENA; 149 of 20652 endpoints miss, by 3.986 ns in all [listed]
           fail setup/func/TT: -0.026017 ns (at least 0), out_ready to u_output_fifo.u_head_gate.u_cell_clone_3/ENA; 1 of 20652 endpoints miss, by 0.02602 ns in all [listed]
   OPEN  clocks       11 of 16 items passed, 2440 s
           fail port_skew/func/SS/clk: 0.099283 ns (at most 0.03705), u_output_fifo.head_data_q[103]$_DFF_P_/CLK at 0.3723, mean 0.4716; 494 of 597 port registers over [listed]
           fail slew/func/TT: 70.61 ps (at most 60), u_input_stage.port_entry_q[70]$_DFF_P_/CLK; 61 of 9385 pins over [listed]
           fail port_skew/func/TT/clk: 0.090767 ns (at most 0.03705), u_output_fifo.head_data_q[103]$_DFF_P_/CLK at 0.2734, mean 0.3642; 533 of 597 port registers over [listed]
           fail port_skew/func/FF/clk: 0.083249 ns (at most 0.03705), u_output_fifo.head_data_q[103]$_DFF_P_/CLK at 0.2202, mean 0.3035; 557 of 597 port registers over [listed]
           fail slew/shift/TT: 70.61 ps (at most 60), u_input_stage.port_entry_q[70]$_DFF_P_/CLK; 61 of 9385 pins over [listed]
   PASS  sdc          23 of 23 items passed, 2441 s
   SIGNOFF PARTIAL vsu_top (not signed off): 1 passed; open: slack, clocks, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, an...
