====
Runs
====

Each row is a run that decided something. Slack is at the slow corner with 5% OCV and 22 ps setup uncertainty, ideal clocks, in ps. "Placement" slack uses the placement estimate of every wire, "global routes" the layers and lengths of a global-route trial that keeps 25% of every layer back. Overflow is in tracks over that reserve, summed over the layers. Hold figures before the partition's routed run are before any clock tree and hold repair. The DRC column is the router's own count. Top figures rest on the placed partition's timing model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 9 12 10 10 9 10 8 10

   * - Run (record)
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - Lane count at first synthesis (``probe_lanes.rst``)
     - partition
     - synthesis
     - -201 (3 lanes)
     - -95,993
     - n/a
     - n/a
     - n/a
     - 11,701 cells and macros
   * - First placement, 6 lanes (``placement_congestion.rst``)
     - partition
     - placement
     - -262
     - -388,159
     - -5.7
     - 47% of die over capacity
     - n/a
     - 23,610 core
   * - First placement, 6 lanes
     - top
     - placement
     - -428
     - -60,712
     - -12.1
     - not run
     - n/a
     - 265,255 die
   * - Congestion fixes, 3 lanes (``placement_congestion.rst``)
     - partition
     - placement
     - +19.5
     - 0
     - -5.8
     - 962
     - n/a
     - 19,778 core
   * - Congestion fixes, 3 lanes
     - top
     - placement
     - -526 (scan ports timed in func)
     - -7,138
     - -3.0
     - 0
     - n/a
     - 226,969 die
   * - First run judged on global routes (``top_port_regions.rst``)
     - partition
     - global route
     - -133 (placement +13)
     - -19,932
     - -5.7
     - 3,153
     - n/a
     - 19,778 core
   * - Slack on global routes, same run
     - top
     - global route
     - -91 (placement -468)
     - -3,131
     - +28.6
     - about 80
     - n/a
     - 226,969 die
   * - Port registers in regions at the pins (``top_port_regions.rst``)
     - top
     - global route
     - -58.9
     - -278
     - -3.2
     - about 80
     - n/a
     - 226,969 die
   * - Handshake pins mid-bus, in_ready copy, commit fb8aec0 (``top_port_regions.rst``)
     - top
     - global route
     - -29.4 (placement -535)
     - -106
     - -3.3
     - 78
     - n/a
     - 226,969 die
   * - Read registers at the buffer macros, commit 802072a (``partition_pipelining.rst``)
     - partition
     - global route
     - -150 (placement +18)
     - -23,151
     - -5.8
     - 3,153
     - n/a
     - 19,778 core
   * - Same commit, first CI run from a clean clone
     - partition
     - global route
     - -248
     - n/a
     - -5.8
     - n/a
     - n/a
     - 19,778 core
   * - Same commit, first CI run from a clean clone
     - top
     - global route
     - -45.0
     - n/a
     - -3.2
     - n/a
     - n/a
     - 226,969 die
   * - Pipelined crossing paths, commit e43b5aa (``partition_pipelining.rst``)
     - partition
     - global route
     - -23.7 (placement +12.9)
     - -43.1
     - -5.8
     - 600 to 760
     - n/a
     - 19,778 core
   * - Read registers in regions at their macros, clock tree, routing, commit b02174a (``partition_routing.rst``)
     - partition
     - detailed route, extracted
     - -46.0 (SS), global routes at placement -38.0
     - -9,169
     - +8.8 (FF)
     - 996
     - 0
     - 19,778 core
   * - Split issue register and event relays, commit 50f19e8 (``partition_pipelining.rst``)
     - top
     - global route
     - -14.5
     - -54.5
     - -3.4
     - about 130
     - n/a
     - 226,969 die
   * - CI run from a clean clone, commit 99d9248
     - partition
     - detailed route, extracted
     - -66.0 (SS), global routes at placement -35.5
     - n/a
     - +10.0 (FF)
     - n/a
     - 0
     - 19,778 core
   * - CI run from a clean clone, commit 99d9248
     - top
     - global route
     - -102.4 (``out_ready`` into the output FIFO's head control)
     - n/a
     - -3.5
     - n/a
     - n/a
     - 226,969 die
   * - ``out_ready`` cone in the output port region
     - top
     - global route
     - +5.1
     - 0
     - -3.2
     - n/a
     - n/a
     - 226,969 die
   * - CI run from a clean clone, commit 04de191
     - partition
     - detailed route, extracted
     - -35.3 (SS), global routes at placement -33.4
     - n/a
     - +9.8 (FF)
     - n/a
     - 0
     - 19,778 core
   * - CI run from a clean clone, commit 04de191
     - top
     - global route
     - -189.4 (input register to ``in_ready_q`` through the issue decision)
     - -4,096
     - -3.6
     - n/a
     - n/a
     - 226,969 die
   * - Input stage credit count and output FIFO banks, commit 83ffc7d (``top_input_loop.rst``)
     - top
     - global route
     - +23.6
     - 0
     - -5.8
     - 23
     - n/a
     - 226,969 die
   * - Output FIFO front registers at the pins, not kept (``top_output_head.rst``)
     - top
     - global route
     - -39.9
     - -230.4
     - -5.6
     - n/a
     - n/a
     - 226,969 die
   * - Fanout limit of 32, commit 4107554 (``partition_fanout_limit.rst``)
     - partition
     - detailed route, 8 shorts left
     - global routes -71.5
     - -4,982
     - n/a
     - 1,410
     - 8
     - 21,118 die
   * - Both levels to GDS, commit 52515c9 (``first_gds.rst``)
     - partition
     - GDS, after ECO, extracted
     - -11.7 (SS); global routes at placement -38.0
     - -14.0
     - +11.8 (FF)
     - 996
     - 0
     - 21,118 die
   * - Both levels to GDS, commit 52515c9 (``first_gds.rst``)
     - top
     - GDS, extracted
     - -176.1 (SS); global routes at placement +9.5
     - -7,390
     - -25.3 (FF)
     - 34
     - 0
     - 235,751 die
   * - Top ECO stage on that layout, commit bf952c0 (``first_gds.rst``, ``flat_timing.rst``)
     - top
     - GDS, after ECO, extracted
     - -135.4 (SS); flat -116.3
     - -7,358
     - +7.7 (FF); flat shift -62.1
     - n/a
     - 0
     - 235,751 die
   * - Two front registers in the output FIFO, not kept, commit 1435b6f (``top_output_fronts.rst``)
     - top
     - GDS, after ECO, extracted
     - -327.0 (SS); global routes at placement -86.2
     - -22,077
     - -0.3 (FF)
     - 1,581
     - 0
     - 235,751 die
   * - A clock gate for each 16 bits of the head, not kept (``top_output_fronts.rst``)
     - top
     - GDS, after ECO, extracted
     - -296.9 (SS)
     - not read
     - +8.4 (FF)
     - not read
     - 0
     - 235,751 die
   * - Ungated partition index register, not kept, commit 1435b6f (``partition_index_register.rst``)
     - partition
     - ECO stage, stopped
     - -85.7 (SS, routed); global routes at placement -26.2
     - -5,453
     - +0.8 (FF, routed)
     - 1,168
     - 3 shorts
     - 21,118 die
   * - Both levels to GDS on this machine, commits 3828629 and 7309022 (``signoff_excerpts.rst``)
     - partition
     - GDS, after ECO, extracted
     - -11.7 (SS); global routes at placement -38.0
     - -14.0
     - +11.8 (FF)
     - 996
     - 0
     - 21,118 die
   * - Both levels to GDS on this machine, commit 3828629
     - top
     - GDS, after ECO, extracted
     - -234.3 (SS); -254.3 before the ECO stage; flat -219.8
     - -18,186
     - +1.6 (FF); flat shift -63.4
     - 62
     - 0
     - 235,751 die
   * - Scan-input buffers, scan-enable slew repair, M7 grid over the lower row, commit 7309022 (``top_grid_ir.rst``, ``signoff_excerpts.rst``)
     - top
     - GDS, after ECO, extracted
     - -277.5 (SS); -284.7 before the ECO stage; flat -265.8
     - -7,794
     - +8.5 (FF); flat shift +8.5 (FF)
     - 66
     - 0
     - 235,751 die
   * - Clock gates split and sized, delay chains sized on global routes, denser top grid; release build of commit a7bf96c, whose slack figures equal those of the build of commit e359db2 (``top_clock_gates.rst``, ``signoff_excerpts.rst``)
     - partition
     - GDS, after ECO, extracted
     - +8.9 (SS), +6.2 in sign-off; global routes at placement -38.0
     - 0
     - +11.1 (FF)
     - 925
     - 0
     - 21,118 die
   * - The same build
     - top
     - GDS, after ECO, extracted
     - -71.1 (SS); global routes at placement -20.7; flat -108.8
     - -1,365
     - -1.7 (FF); flat shift +6.5 (FF)
     - 120
     - 0
     - 235,751 die
   * - Hold buffers taken off paths that fail setup in the top's ECO stage, on a copy of that build, not kept (``top_eco_hold_buffers.rst``)
     - top
     - GDS, after ECO, extracted
     - -71.3 (SS)
     - -1,305
     - -19.5 (FF)
     - 120
     - 0
     - 235,751 die
   * - Clock-gate enables repaired in the top's ECO stage, commit f82a49f (``top_eco_gate_enables.rst``, ``signoff_excerpts.rst``)
     - top
     - GDS, after ECO, extracted
     - -71.8 (SS); -127.2 in sign-off; flat -107.6
     - -1,450
     - -2.0 (FF); flat shift +7.2 (FF)
     - 120
     - 0
     - 235,751 die
   * - SDC read on the wires after the clock tree, commit 2aba943 (``top_clock_balance.rst``)
     - partition
     - GDS, after ECO, extracted
     - +16.2 (SS); routed before ECO +11.4 (-17.2 before); global routes at placement -38.0
     - 0
     - +11.1 (FF)
     - 925
     - 0
     - 21,118 die
   * - The same, top gates cloned down to 16 registers (run 1 of ``top_clock_balance.rst``)
     - top
     - GDS, after ECO, extracted
     - -72.0 (SS), on the reference that sign-off uses
     - -2,681
     - +5.3 (FF)
     - not read
     - 0
     - 235,751 die
   * - Clock balanced again on the extraction in the ECO stage (run 2)
     - top
     - GDS, after ECO, extracted
     - -17.3 (SS)
     - -350
     - +12.0 (FF)
     - not read
     - 0
     - 235,751 die
   * - Buffer at every triangle input that meets logic, at placement, not kept (run 3)
     - top
     - ECO stage
     - -65.7 (SS); global routes at placement -80.3
     - not read
     - +11.5 (FF)
     - not read
     - 0
     - 235,751 die
   * - SLVT gates and one buffer more for late enables, commit 1548e96 (run 4); the grid's vias kept off the macros' pin edges, commit ddf780e, leaves every figure unchanged
     - top
     - GDS, after ECO, extracted
     - -19.7 (SS); global routes at placement -61.0; flat -38.4
     - -412
     - +11.4 (FF); flat shift +11.1 (FF)
     - 50
     - 0
     - 235,751 die
   * - Scan chains stitched again by clock leaf after the tree, commit bc4d951 (``top_scan_leaf_order.rst``)
     - top
     - GDS, after ECO, extracted
     - -15.4 (SS); flat -35.3; sign-off -27.3
     - -596
     - +12.9 (FF); hold buffers 5.15% of cell area (9.41% before)
     - 58
     - 0
     - 235,751 die
   * - SLVT in the partition's placement repair, not kept (``partition_placement_slvt.rst``)
     - partition and top
     - GDS, after ECO, extracted
     - partition +15.3, top -104.4 (SS); global routes at placement: partition +11.3, top -17.0
     - top -1,742
     - +11.3 (partition), +11.5 (top, FF)
     - not read
     - 0
     - 21,118 and 235,751 die
   * - Scan links repaired after the second stitch, a buffer at every input port that meets gates, commit f66f8f7 (``top_scan_leaf_order.rst``, ``signoff_excerpts.rst``)
     - top
     - GDS, after ECO, extracted
     - -1.0 (SS); flat -24.9; sign-off -9.5
     - -1.7
     - +12.3 (FF); hold buffers 5.08%
     - 56
     - 0
     - 235,751 die
   * - The same with a setup margin of 20 ps in the ECO stage in place of 5, not kept
     - top
     - ECO stage
     - -0.8 (SS)
     - not read
     - +12.3 (FF)
     - not read
     - 0
     - 235,751 die
   * - Leaf nets of the input port register split in the ECO stage, not kept (``top_clock_slew_split.rst``)
     - top
     - GDS, after ECO, extracted
     - -1.1 (SS); sign-off -11.3
     - -2.2
     - +13.2 (FF); sign-off clock-pin slew passes, 26 port registers over the skew limit at FF
     - not read
     - 0
     - 235,751 die
   * - Sign-off's IR analysis again on the release top of commit f66f8f7, one layer at a time made ideal, and with the partition's pins widened (``top_ir_partition_pins.rst``)
     - top
     - IR analysis on the routed database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD drop at u_part_1 14.6 mV (2.08%); 1.5 mV with M5 ideal; 1.43% with 0.312 um pins
   * - Partition M5 straps 0.408 um wide, via stacks as wide as the straps, not kept (``top_ir_partition_pins.rst``)
     - partition
     - placement
     - -161.6 (global routes)
     - not read
     - -5.8
     - M3 capacity 540,422 to 479,968 tracks
     - n/a
     - not read
   * - The same with three-column via stacks from M2 to M5, not kept (``top_ir_partition_pins.rst``)
     - partition
     - placement
     - -73.5 (global routes); +24.4 (placement)
     - -3,049.9
     - -5.8
     - M3 capacity 526,295 tracks, 69% used
     - n/a
     - not read
   * - The same with one-column via stacks, on the RTL with the declarations of ``partition_rtl_names.rst`` and four threads, not kept (``top_ir_partition_pins.rst``)
     - partition
     - routed, ECO stopped
     - -118.6 (routed); -128.9 (global routes at placement)
     - -5,722.1 (routed)
     - +34.5 (SS), +3.4 (FF), routed
     - 3,598 at the route stage
     - 53
     - not read
   * - Partition RTL with packed inner dimensions, for the RTL check's names, not kept (``partition_rtl_names.rst``)
     - partition
     - routed; ECO stopped on router violations
     - -60.9 (routed); -87.6 (global routes at placement)
     - -1,735.9 (routed)
     - +30.9 (SS), +11.1 (FF), routed
     - 2,841 at the route stage
     - 4 after routing; 2 to 17 in the ECO stage
     - 8,865 (cells, routed)
   * - Table banks over a 2.16 um routing corridor, RTL with one flat unpacked dimension, not kept (``partition_bank_corridor.rst``)
     - partition
     - GDS, after ECO, extracted
     - +17.7 (SS); routed -57.5; global routes at placement -10.9
     - 0
     - +10.8 (FF)
     - 1,481 at the route stage
     - 0
     - 8,772 (cells, routed)
   * - Table banks over a 4.32 um routing corridor, RTL with packed inner dimensions (``partition_bank_corridor.rst``, ``partition_rtl_names.rst``)
     - partition
     - GDS, after ECO, extracted; whole sign-off run
     - +18.8 (SS), +19.5 in sign-off; routed -19.3; global routes at placement -8.6
     - 0
     - +10.7 (FF), +10.3 in sign-off
     - 329 at the route stage
     - 0
     - 8,847 (cells, routed)
   * - Top on the partition with the bank corridor, ECO repair without buffers first, release build of commit a00b89a (``top_eco_repair_order.rst``, ``signoff_excerpts.rst``)
     - top
     - GDS, after ECO, extracted; whole sign-off run
     - -56.2 (SS); sign-off -59.8; flat -37.2; routed -160.2; global routes at placement -66.7
     - -760.4
     - +12.5 (FF); hold buffers 5.42%
     - 45 at the route stage
     - 0
     - 235,751 die
   * - The same ECO stage as before on that partition, not kept (``top_eco_repair_order.rst``)
     - top
     - GDS, after ECO, extracted
     - -110.9 (SS)
     - -5,641.7
     - +12.5 (FF)
     - 45 at the route stage
     - 0
     - 235,751 die
   * - Scan-out buffer at its pin and a 12 ps hold budget at the outputs, commits 07608b5 and 8776916 (``partition_scan_out_pin.rst``)
     - partition
     - GDS, after ECO, extracted
     - +12.0 (SS); global routes at placement -12.6
     - 0
     - +10.6 (FF)
     - 297 at the route stage
     - 0
     - 8,866 (cells, routed)
   * - Top on that partition, one head gate (``top_eco_stacked_buffers.rst``)
     - top
     - GDS, after ECO, extracted
     - -50.9 (SS); routed -142.4; global routes at placement -38.8
     - -2,621.5
     - +12.2 (FF)
     - not read
     - 0
     - 235,751 die
   * - Stacked setup buffers removed in the ECO stage, commit a34b7e4 (``top_eco_stacked_buffers.rst``)
     - top
     - GDS, after ECO, extracted
     - -38.2 (SS)
     - -337.4
     - +12.2 (FF)
     - not read
     - 0
     - 235,751 die
   * - Head loaded through multiplexers, a load term per 16 bits, not kept (``top_output_head_mux.rst``)
     - top
     - GDS, after ECO, extracted
     - -113.2 (SS); routed -208.2; global routes at placement -120.5
     - -22,187.2
     - +9.1 (FF)
     - not read
     - 0
     - 235,751 die
   * - Head in two halves, commit 8286781 (``top_output_head_halves.rst``)
     - top
     - GDS, after ECO, extracted
     - +1.3 (SS); routed -80.6; global routes at placement +1.1
     - 0
     - +13.0 (FF)
     - 27 at the route stage
     - 0
     - 235,751 die
   * - Partition M5 straps 0.312 um wide, one-column stacks, commit 376404b (``top_ir_partition_pins.rst``)
     - partition
     - GDS, after ECO, extracted
     - +15.2 (SS); global routes at placement -19.4
     - 0
     - +10.8 (FF)
     - 3,565 at the route stage
     - 0
     - 8,803 (cells, routed)
   * - Top on that partition
     - top
     - GDS, after ECO, extracted
     - +2.7 (SS); global routes at placement +6.2
     - 0
     - +11.9 (FF)
     - not read
     - 0
     - 235,751 die
   * - Release build of commit 376404b, partition (``signoff_excerpts.rst``)
     - partition
     - GDS, after ECO, extracted; whole sign-off run
     - +15.2 (SS), +17.5 in sign-off; global routes at placement -19.4
     - 0
     - +10.8 (FF), +10.4 in sign-off
     - 3,565 at the route stage
     - 0
     - 8,803 (cells, routed)
   * - Release build of commit 376404b, top (``signoff_excerpts.rst``, ``top_gds_via_names.rst``)
     - top
     - GDS, after ECO, extracted; whole sign-off run
     - +2.7 (SS); sign-off -5.9 (2 endpoints); flat -22.1; global routes at placement +6.2
     - 0
     - +11.9 (FF); +5.5 in sign-off (shift, FF)
     - not read
     - 0 (sign-off's DRC failed on the GDS merge)
     - 235,751 die
   * - Top M5 straps every 2.7 um, on the partition of commit 376404b (``top_grid_channel_mouths.rst``)
     - top
     - GDS, after ECO, extracted; sign-off's IR, LVS, grid, routing and DRC checks alone
     - -1.0 (SS); global routes at placement +23.2
     - -1.6
     - +12.8 (FF)
     - 56 at the route stage
     - 0
     - 235,751 die
   * - Partition, same RTL and grid without a fanout limit (``partition_fanout_limit.rst``)
     - partition
     - placement
     - -12.8 on global routes
     - -145.7
     - -5.7
     - not read
     - n/a
     - 42,590 cells at synthesis
   * - Partition with the APB, clear and sweep RTL, fanout limit 64 and 24 nm macro via pads, commit ca16f91 (``partition_fanout_limit.rst``, ``partition_macro_via_pads.rst``)
     - partition
     - GDS, after ECO, extracted
     - +19.0 (SS); global routes at placement -53.1
     - 0
     - +11.0 (FF)
     - 1,957 at the route stage
     - 0
     - 8,760 (cells, routed)
   * - Top on that partition, first run (``top_strip_trees.rst``)
     - top
     - GDS, after ECO, extracted
     - -11.6 (SS); global routes at placement -71.2
     - -170.1
     - +12.9 (FF)
     - not read
     - 0
     - 235,751 die
   * - Top, input port cones three gates deep (``top_strip_trees.rst``)
     - top
     - GDS, after ECO, extracted
     - -1.4 (SS); global routes at placement -36.4
     - -6.2
     - +13.0 (FF)
     - not read
     - 0
     - 235,751 die
   * - Top, trees built with the port regions lifted (``top_strip_trees.rst``)
     - top
     - GDS, after ECO, extracted; sign-off's clocks and slack checks alone
     - -7.7 (SS); sign-off -24.6
     - -112.1
     - +13.5 (FF); sign-off -29.2 (shift, scan_in[8])
     - not read
     - 0
     - 235,751 die
   * - Top, ECO with hold buffers taken off setup misses (``top_strip_trees.rst``, not kept)
     - top
     - GDS, after ECO, extracted; flat timing
     - -0.1 (SS)
     - -0.1
     - +3.3 (FF); flat -9.6 (SS), -10.3 (shift, FF)
     - not read
     - 0
     - 235,751 die
   * - Top, ECO with 25 ps more hold on the stream inputs (not kept)
     - top
     - GDS, after ECO, extracted; flat timing
     - -13.0 (SS)
     - -13.0
     - +9.9 (FF); flat hold passes in func, -10.1 (shift, FF)
     - not read
     - 0
     - 235,751 die
   * - Top, ECO with a link for the bank bits and scan_in[8] delayed, commit fa4a205 (``top_strip_trees.rst``)
     - top
     - GDS, after ECO, extracted; whole sign-off run stopped before DRC and IR
     - +1.9 (SS); sign-off -10.3; global routes at placement -36.4
     - 0; sign-off -55.7
     - +8.9 (FF); flat -11.0 (SS), -10.3 (shift, FF); hold passes in sign-off
     - 122 at the route stage
     - 0 (sign-off's electrical check failed on two scan-enable pins)
     - 235,751 die
   * - Top, ECO with the regions lifted through every repair (``top_strip_trees.rst``, not kept)
     - top
     - after ECO
     - -138.8 (SS, ECO stage)
     - not read
     - +9.9 (FF)
     - not read
     - 0
     - 235,751 die
   * - Top, ECO with the scan-enable tree's far buffers moved to their loads, commit 85b1be0 (``top_strip_trees.rst``, ``signoff_excerpts.rst``)
     - top
     - GDS, after ECO, extracted; whole sign-off run
     - +1.5 (SS); @@TOP_SO_SETUP@@; flat -25.6; global routes at placement -36.4
     - 0
     - +6.1 (FF); flat -11.2 (SS), -10.3 (shift, FF)
     - 122 at the route stage
     - 0
     - 235,751 die
   * - Partition, whole sign-off runs on the build of commit 121ae52 (``signoff_excerpts.rst``)
     - partition
     - whole sign-off run, twice
     - +24.7 in sign-off
     - 0
     - +10.7 (FF) in sign-off
     - 1,957 at the route stage
     - 0
     - 8,760 (cells, routed); SIGNOFF OPEN (mutants 25 of 30), then SIGNOFF PASS with the inserts run

The pictures ``partition_place.png``, ``partition_congestion.png`` and ``top_place.png`` are made by ``make pictures`` from the placed DEFs, and ``top_final.png`` by ``make build/top/final.png`` from the routed top, all in the build of commit 121ae52 whose sign-off the README reports.
