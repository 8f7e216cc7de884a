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


# The scan inputs' tie net waits for the stitch. Repair inside timing-driven
# placement would buffer it for the fanout limit and hide scan inputs from the stitch.
set_dont_touch [get_nets scan_tie_low]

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
unset_dont_touch [get_nets scan_tie_low]
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chain [snake_order $flops 10.0 0]
set last_net [stitch_flops [[$block findBTerm scan_in] getNet] $chain]
drive_scan_port scan_out $last_net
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
source $flow_dir/placed_timing.tcl
