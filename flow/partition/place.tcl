source [file dirname [info script]]/../setup.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
set_wire_values

# SLVT stays out of placement, as it does in synthesis, so that the repairs
# after the clock tree have the whole of the SLVT share to spend.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M5 -clock M4-M5

# READ REGISTERS BESIDE THEIR MACROS
# Registers that an SRAM's read data drives directly go into a region along
# the macro's pin edge, as wide as a fifth of the macro. Left free, the west
# macros' registers went east to the relay multiplexer, 100 to 170 um away.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  set members {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [string match SDF* [[$inst getMaster] getName]]} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set box [$macro getBBox]
  set width [expr {([$box xMax] - [$box xMin]) / 5}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $width}]
  } else {
    set x0 [expr {[$box xMin] - $width}]
    set x1 [$box xMin]
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
  set region [odb::dbRegion_create $block read_$name]
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  set group [odb::dbGroup_create $region read_$name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%d read registers of %s in %.1f..%.1f um" [llength $members] [$macro getName] [expr {double($x0)/$dbu}] [expr {double($x1)/$dbu}]]
}


# GLOBAL PLACEMENT
# The cells take about half of the area that the macros and halos leave free.
# A target of 0.60 spreads the allocator and probe logic into the empty
# corners, where 0.70 packed it into the middle and crowded the routes there.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# The floorplan's partial blockages guide global placement alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAIN
# One chain from scan_in to scan_out through every scan flop
source $flow_dir/scan_stitch.tcl
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chain [snake_order $flops 10.0 0]
set last_net [stitch_flops [[$block findBTerm scan_in] getNet] $chain]
drive_scan_port scan_out $last_net [lindex $chain end]
remove_scan_tie
puts "scan chain: [llength $chain] flops from scan_in to scan_out"
global_connect

# ELECTRICAL REPAIR
# Slew, capacitance and fanout, scan_en's tree among them, before the cells are legalized.
estimate_parasitics -placement
repair_design

# LEGAL PLACES
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# PLACED TIMING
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
