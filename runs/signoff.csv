name,figure,value
vsu_partition,bench_bins_per_triangle_milli,1037
vsu_partition,bench_cycles,24068
vsu_partition,bench_probe_lanes,3
vsu_partition,bench_triangles_per_kcycle,1566
vsu_partition,bench_vertices_per_triangle_milli,943
vsu_partition,cell_area_um2,8760.35
vsu_partition,core_area_um2,20861.1
vsu_partition,die_area_um2,21175.8
vsu_partition,excepted_endpoints,2
vsu_partition,exceptions,3
vsu_partition,hold_slack_ns,0.010652
vsu_partition,period_ns,0.741
vsu_partition,power_mw,79.1171
vsu_partition,setup_slack_ns,0.024701
vsu_partition,synth_cells,42774
vsu_partition,timed_endpoints,43934
vsu_partition,wire_length_um,590915
vsu_top,bench_bins_per_triangle_milli,1037
vsu_top,bench_cycles,24068
vsu_top,bench_probe_lanes,3
vsu_top,bench_triangles_per_kcycle,1566
vsu_top,bench_vertices_per_triangle_milli,943
vsu_top,cell_area_um2,6911.72
vsu_top,core_area_um2,234552
vsu_top,die_area_um2,235751
vsu_top,excepted_endpoints,310
vsu_top,exceptions,9
vsu_top,hold_slack_ns,0.005466
vsu_top,max_delays_ns,0.741
vsu_top,period_ns,0.741
vsu_top,power_mw,655.627
vsu_top,setup_slack_ns,-0.005938
vsu_top,synth_cells,19836
vsu_top,throughput_margin,816
vsu_top,timed_endpoints,42430
vsu_top,wire_length_um,779708
