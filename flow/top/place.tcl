source [file dirname [info script]]/../setup.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
set_wire_values

# SLVT stays out of placement, as in the partition.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The partitions are fixed blocks; the top's own cells go to the spine and the
# channels. They fill about a seventh of the spine, so a target of 0.50 spreads
# the clumps around the merger and the output FIFO without pulling logic far
# from its pins.
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1

# The floorplan's partial blockages guide global placement alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
# Chain 8 holds every pclk flop. Chains 0 to 7 each run through a segment of
# the top's clk flops and then into partition k. The clk flops are cut from
# west to east into four groups of equal count, one a column, and each group
# into a lower and an upper half for the two rows. A segment ends in the band
# nearest to its partition. The flops crowd the east half of the spine, so
# the western segments reach past their own column.
source $flow_dir/scan_stitch.tcl
set block [ord::get_db_block]
set apb_flops {}
foreach pin [all_registers -clock pclk -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend apb_flops $inst
  }
}
set main_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $apb_flops} {
    lappend main_flops [list [lindex [$inst getOrigin] 0] [lindex [$inst getOrigin] 1] $inst]
  }
}
set main_flops [lsort -integer -index 0 $main_flops]
set count [llength $main_flops]
for {set column 0} {$column < 4} {incr column} {
  set group [lrange $main_flops [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
  set group [lsort -integer -index 1 $group]
  set half [expr {[llength $group] / 2}]
  dict set segments $column [lmap entry [lrange $group 0 [expr {$half - 1}]] {lindex $entry 2}]
  dict set segments [expr {$column + 4}] [lmap entry [lrange $group $half end] {lindex $entry 2}]
}
for {set bin 0} {$bin < 8} {incr bin} {
  set partition [$block findInst u_part_$bin]
  set partition_input [$partition findITerm scan_in]
  set head [$partition_input getNet]
  set chain [snake_order [dict get $segments $bin] 10.0 [expr {$bin < 4}]]
  $partition_input disconnect
  $partition_input connect [stitch_flops $head $chain]
  puts "scan chain $bin: [llength $chain] top flops, then u_part_$bin"
}
set chain [snake_order $apb_flops 10.0 0]
drive_scan_port {scan_out[8]} [stitch_flops [[$block findBTerm {scan_in[8]}] getNet] $chain] [lindex $chain end]
remove_scan_tie
puts "scan chain 8: [llength $chain] pclk flops"
global_connect

# ELECTRICAL REPAIR
# Slew, capacitance and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_design

# LEGAL PLACES
detailed_placement

# Timing is repaired on the global routes below, not on the placement
# estimate, which would string buffers along every bus wire over the
# partitions.
check_placement -verbose

# PLACED TIMING
# The partitions are timed through their placed Liberty model at the slow corner.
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
