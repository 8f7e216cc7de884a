source [file dirname [info script]]/../corners.tcl
read_db $::env(INPUT)

set ::clock_tree_built 1
read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set summary_file $reports/route_summary.txt
file delete -force $summary_file

# GLOBAL ROUTE
# The same 25% cut of every layer as in the placement trial, so that the two
# overflow figures compare.
set_global_routing_layer_adjustment * 0.25
set start_time [clock seconds]
tee -variable route_output [list global_route -allow_congestion -verbose \
  -congestion_report_file $reports/route_congestion.rpt]
tee -variable routability_output [list check_routability -report_file $reports/route_forecast.rpt]
set global_route_seconds [expr {[clock seconds] - $start_time}]

set start [string last "Final congestion report" $route_output]
if {$start < 0 || ![regexp -start $start {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_output all overflow]} {
  error "no congestion table in the global router's output"
}
set short_edges 0
regexp {(\d+) gcell edges short of free tracks} $route_output all short_edges

set file [open $reports/route_global.txt w]
puts $file [string range $route_output $start [string first "\n" $route_output [string first "\nTotal" $route_output $start]]]
foreach line [split "$route_output\n$routability_output" "\n"] {
  if {[regexp {GRT-90(10|12|11|41)} $line]} {
    puts $file $line
  }
}
close $file

set summary [open $summary_file w]
puts $summary "global_route_overflow $overflow"
puts $summary "global_route_short_edges $short_edges"
puts $summary "global_route_s $global_route_seconds"
close $summary

# Overflow into the 25% reserve is reported and left to the detailed router.
# It lies at the foot of the channel between the two western partitions, where
# the input port region's wires turn north. A route with edges short of
# tracks outright, or one that the router's forecast gives up on, is not
# worth detailed routing: the database is kept beside the output for a look
# at the congestion, and the stage fails.
if {$short_edges > 0 || ![string match "*design will route*" $routability_output]} {
  write_db $::env(BUILD_DIR)/route_global.odb
  puts "global route: $short_edges gcell edges short of tracks, overflow $overflow; no detailed route"
  exit 1
}

# TIMING ON THE GLOBAL ROUTES
read_constraints_on estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

write_figures $reports/route_global_figures.txt
source $flow_dir/top/htree_figures.tcl
htree_figures $reports/route_global_figures.txt
read_constraints

# DETAILED ROUTE
# Signals and clocks on M2 to M7, with pins on M1 reached from M2. M8 and M9
# carry power alone.
set start_time [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
set detailed_route_seconds [expr {[clock seconds] - $start_time}]

set violations [drt::detailed_route_num_drvs]

write_db $::env(OUTPUT)

set summary [open $summary_file a]
puts $summary "router_violations $violations"
puts $summary "detailed_route_s $detailed_route_seconds"
set file [open $reports/route_global_figures.txt]
puts -nonewline $summary [read $file]
close $file
close $summary
puts [read [open $summary_file]]
