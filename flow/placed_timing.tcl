estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

set placement_figures [list \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

source $flow_dir/route_trial.tcl

# TIMING ON THE GLOBAL ROUTES
# The placement estimate gives every net the platform's mean wire, which at
# the top makes the long bus wires over the partitions several times slower
# than on the M6 and M7 tracks that the router gives them. Timing is repaired
# again and judged on the global routes' layers and lengths, and the routes
# follow the repair incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins} > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/route_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

# Figures for the run table and for CI's slack gate, in ps
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $summary [format "placement_setup_wns_ps %.1f" [lindex $placement_figures 0]]
puts $summary [format "placement_setup_tns_ps %.1f" [lindex $placement_figures 1]]
puts $summary [format "placement_hold_wns_ps %.1f" [lindex $placement_figures 2]]
puts $summary [format "placement_hold_tns_ps %.1f" [lindex $placement_figures 3]]
puts $summary [format "slvt_share_pct %.1f" [slvt_share]]
close $summary

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
