# GLOBAL ROUTE TRIAL
# Capacity is cut by the platform's 25% on every layer, so that the global
# routes leave room for pin access and vias. The cut is set only here: with
# it in global placement, the placer swelled the cells of the crowded middle
# of the partition and packed the rest tighter, which left three times the
# overflow. The router's forecast for detailed routing (the crowded places)
# does not depend on the cut.
set_global_routing_layer_adjustment * 0.25
file delete -force $reports/route_overflow.rpt $reports/route_crowded.rpt
tee -variable route_output [list global_route -allow_congestion -verbose -congestion_report_file $reports/route_overflow.rpt]
tee -variable routability_output [list check_routability -report_file $reports/route_crowded.rpt]

# Usage and overflow by layer from the router's final table, and its
# forecast for detailed routing
set start [string first "Final congestion report" $route_output]
set table [string range $route_output $start [string first "\n" $route_output [string first "\nTotal" $route_output $start]]]
set file [open $reports/route_layers.txt w]
puts $file $table
foreach line [split "$route_output\n$routability_output" "\n"] {
  if {[regexp {GRT-90(12|11|41)} $line]} {
    puts $file $line
  }
}
close $file
