source [file dirname [info script]]/../setup.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
set_wire_values

# SLVT stays out of placement, as it does in synthesis, so that the repairs
# after the clock tree have the whole of the SLVT share to spend.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M5 -clock M4-M5

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# SCAN CHAIN
# One chain from scan_in to scan_out through every scan flop, in horizontal
# bands of 10 um, snaking west and east so that each link stays short.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set origin [$inst getOrigin]
    set row [expr {[lindex $origin 1] / $band}]
    set x [expr {$row % 2 ? -[lindex $origin 0] : [lindex $origin 0]}]
    lappend flops [list $row $x [$inst getName] $inst]
  }
}
set chain [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# A chain must not end on the first stage of a synchronizer, since shift
# would then capture straight into an asynchronous crossing.
while {[string match "*first_stage*" [lindex $chain end 2]]} {
  set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
}

set previous_net [[$block findBTerm scan_in] getNet]
set count 0
foreach entry $chain {
  set flop [lindex $entry 3]
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous_net
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$flop getName]_scan_link"]
  }
  set previous_net [$output getNet]
  incr count
}

# The last flop drives scan_out through a buffer beside it, in place of the
# constant that the netlist gives the port. The constant's cells go with it.
set scan_out_net [[$block findBTerm scan_out] getNet]
foreach iterm [$scan_out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_if_unloaded $driver
  }
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer]
[$buffer findITerm A] connect $previous_net
[$buffer findITerm Y] connect $scan_out_net
set last_origin [[lindex $chain end 3] getOrigin]
$buffer setOrigin {*}$last_origin
$buffer setPlacementStatus PLACED

set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
  error "scan inputs left on the tie net after stitching"
}
odb::dbInst_destroy [$block findInst scan_tie_low_cell]
odb::dbNet_destroy $tie_net
puts "scan chain: $count flops from scan_in to scan_out"
global_connect

# ELECTRICAL REPAIR
# Slew, capacitance and fanout, scan_en's tree among them, before the cells are legalized.
estimate_parasitics -placement
repair_design

# LEGAL PLACES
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

# Figures for the run table and for CI's slack gate, in ps
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $summary

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
