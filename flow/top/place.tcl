source [file dirname [info script]]/../setup.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
set_wire_values

# SLVT stays out of placement, as in the partition.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The scan inputs' tie net waits for the stitch. Repair inside timing-driven
# placement would buffer it for the fanout limit and hide scan inputs from the stitch.
set_dont_touch [get_nets scan_tie_low]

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
# Chain 8 holds every pclk flop. Chains 0 to 7 each run from scan_in[k]
# through partition k, as the RTL connects them, and then through a segment
# of the top's clk flops to scan_out[k]. The clk flops are cut from west to
# east into four groups of equal count, one a column, and each group into a
# lower and an upper half for the two rows. A segment starts in the band
# nearest to its partition. The flops crowd the east half of the spine, so
# the western segments reach past their own column.
source $flow_dir/scan_stitch.tcl
unset_dont_touch [get_nets scan_tie_low]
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
  set partition_output [[$block findInst u_part_$bin] findITerm scan_out]
  $partition_output disconnect
  set head [odb::dbNet_create $block u_part_${bin}_scan_out]
  $partition_output connect $head
  set chain [snake_order [dict get $segments $bin] 10.0 [expr {$bin >= 4}]]
  drive_scan_port "scan_out\[$bin\]" [stitch_flops $head $chain]
  puts "scan chain $bin: u_part_$bin, then [llength $chain] top flops"
}
set chain [snake_order $apb_flops 10.0 0]
drive_scan_port {scan_out[8]} [stitch_flops [[$block findBTerm {scan_in[8]}] getNet] $chain]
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
source $flow_dir/placed_timing.tcl
