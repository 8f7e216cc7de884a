source [file dirname [info script]]/../corners.tcl
read_db $::env(INPUT)

read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# CLOCK GATES
# The top's gates are cloned down to 16 registers. A clone of 32 along the
# output pins spread over 94 um, and its own tree took 190 ps, by which the
# gate's clock came before the port reference and out_ready's enable path
# lost as much.
source $flow_dir/top/htree_figures.tcl
source $flow_dir/clock_gates.tcl
clone_large_gates 16

# The gates of the top are SLVT. The enables of the output FIFO's head gates
# and of the issue gates arrive late in the cycle, and the gate's setup time
# at SS is 16 ps shorter in LVT than in RVT and 7 ps shorter again in SLVT.
strengthen_gates SL

# CLOCK GATE PLACES
# Synthesis gives each enable one gate, and the output FIFO's entry gates
# stood at the west end of the 250 um their registers span. Each gate moves
# to the centre of its registers, which halves the reach of its tree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [register_clock_pins [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin $registers {
    set box [[$block findInst [lindex [split $pin /] 0]] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}
join_load_regions
detailed_placement

# H-TREE
source $flow_dir/top/htree.tcl
detailed_placement
check_placement -verbose

# TREES OF THE TOP'S SINKS
# A tree is built below each column's tap, below every clock gate of the
# top and for pclk. The H-tree itself is left as it stands, since only the
# listed nets get trees.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend gated_nets [[$iterm getNet] getName]
    }
  }
}
set apb_clock_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks pclk] sources] 0]]] getNet]
set tree_nets [concat [lmap net [concat $top_taps $gates_taps [dict values $south_taps]] {$net getName}] \
  $gated_nets [$apb_clock_net getName]]
puts "trees on [llength $tree_nets] nets, [llength $gated_nets] behind clock gates"

# The tree builder places no new cell inside a region, even a suggested one,
# so the trees below the gate clones in the pin strip had their buffers in the
# channel mouths, up to 90 um from their registers (151 ps of slew at one
# leaf). The regions are lifted while the trees are built and drawn again
# after, and each tree's cells then join the region of their loads.
set lifted_regions [lift_regions]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30 -max_sink_slew 75 -no_gate_clones
restore_regions $lifted_regions
join_load_regions
detailed_placement
estimate_parasitics -placement

# BALANCE TO THE PARTITIONS
# The partitions' registers are clocked the view's tree delay after their
# pins. Each column's own registers, and the registers behind each of its
# clock gates, get a chain of buffers ahead of their tree until their mean
# arrival matches that of the column's two partitions. Port registers on
# both sides of a boundary are then clocked together. Buffers, not delay
# cells, make the chains, so that they scale over the corners as the
# partitions' own trees do. The chains are sized on the global routes below.
set chain_cells {}

# Registers on a tap, and those behind each clock gate below another tap, as
# groups of load pins, registers, the partition clock pins that set the
# target, and a label
proc balance_groups {register_tap gate_tap target_pins label} {
  global block
  set groups {}
  set registers [register_clock_pins $register_tap]
  set loads {}
  foreach iterm [$register_tap getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $registers]} {
    lappend groups [list $loads $registers $target_pins htree_delay_[$register_tap getName] \
      "$label, [llength $registers] registers"]
  }
  set members {}
  foreach gate [clock_gates_below $gate_tap] {
    set registers [register_clock_pins [[$gate findITerm GCLK] getNet]]
    if {[llength $registers]} {
      lappend groups [list [list [$gate getName]/CLK] $registers $target_pins htree_delay_[$gate getId] \
        "$label, [llength $registers] registers behind [$gate getName]"]
      lappend members $registers
    }
  }
  set loads {}
  foreach iterm [$gate_tap getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $members]} {
    lappend ::gate_families [list $loads $members $target_pins htree_delay_[$gate_tap getName] "$label, clock gates"]
  }
  return $groups
}

# A chain of links ahead of the load pins, placed beside the first of them
proc insert_chain {loads links prefix} {
  global block chain_cells
  set box [[$block findInst [lindex [split [lindex $loads 0] /] 0]] getBBox]
  for {set link 0} {$link < $links} {incr link} {
    set location [list [expr {[um [$box xMin]] - 0.54 * ($link % 6 + 1)}] [expr {[um [$box yMin]] - 0.27 * ($link / 6 + 1)}]]
    set cell [insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx4f_ASAP7_75t_L -location $location \
      -buffer_name ${prefix}_$link -net_name ${prefix}_$link]
    lappend chain_cells [get_full_name $cell]
  }
}

set balance_groups {}
set gate_families {}
for {set column 0} {$column < 4} {incr column} {
  set pins {}
  foreach pin [partition_clock_pins] {
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {[column_of [um [[$inst getBBox] xCenter]]] == $column} {
      lappend pins $pin
    }
  }
  lappend balance_groups {*}[balance_groups [$block findNet htree_tap_top_$column] [$block findNet htree_tap_gates_$column] \
    $pins "column $column"]
}
lappend balance_groups {*}[balance_groups [dict get $south_taps top] [dict get $south_taps gates] \
  [partition_clock_pins] "south strip"]

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

tee -file $reports/cts_tree_built.rpt {report_clock_latency -include_internal_latency -digits 1}
tee -append -file $reports/cts_tree_built.rpt {report_clock_skew -include_internal_latency -digits 1}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
# As in placement, timing is repaired on the global routes, because the
# placement estimate makes the bus wires over the partitions several times
# slower than their M6 and M7 tracks. Both corners are loaded, so hold is
# repaired at SS and FF together. A hold margin of 10 ps padded 4,670 ends,
# most of them scan paths between trees that share only the column node,
# and took hold buffers to 11.5% of the cell area, so the margin is 2 ps. The electrical repair is left to
# placement: on global routes it also buffers every net over a partition
# against crosstalk, which no limit asks for (17,493 buffers in one run).
set_global_routing_layer_adjustment * 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# BALANCE ON THE GLOBAL ROUTES
# The placement estimate takes every clock wire as M5. The long trees along
# the pins run on M6 and M7 and came out about 90 ps faster once routed, so
# chains sized on that estimate left the port registers behind their gates
# early, and hold repair then padded their output paths. The chains are
# sized here instead, a round at a time: each group gets the whole number of
# links nearest to its shortfall, at about 17 ps a link.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set link_ps 17.0

# The gates below one tap first share a chain for the delay that all of them
# lack, one link short of it, so that each gate's own chain stays short.
global_route -start_incremental
foreach family $gate_families {
  lassign $family loads members target_pins prefix label
  set target [mean [partition_register_arrivals $target_pins]]
  set shortfall [tcl::mathfunc::min {*}[lmap registers $members {expr {$target - [mean [arrivals $registers max]]}}]]
  set links [expr {min(40, int($shortfall / $link_ps) - 1)}]
  if {$links > 0} {
    insert_chain $loads $links ${prefix}_shared
  }
  puts [format "%s: %d gates, %.1f ps short at least, %d shared buffers" $label [llength $members] $shortfall [expr {max($links, 0)}]]
}
join_load_regions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  set added 0
  set balance_lines {}
  foreach group $balance_groups {
    lassign $group loads registers target_pins prefix label
    set target [mean [partition_register_arrivals $target_pins]]
    set arrival [mean [arrivals $registers max]]
    set links [expr {min(40, int(round(($target - $arrival) / $link_ps)))}]
    if {$links > 0} {
      insert_chain $loads $links ${prefix}_r$round
    }
    incr added [expr {max($links, 0)}]
    lappend balance_lines [format "round %d: %s at %.1f ps against %.1f, %d buffers added" $round $label $arrival $target [expr {max($links, 0)}]]
  }
  join_load_regions
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach line $balance_lines {
    puts $line
  }
  puts "round $round: $added buffers added"
  if {$added == 0} {
    break
  }
}
foreach group $balance_groups {
  lassign $group loads registers target_pins prefix label
  puts [format "on global routes: %s at %.1f ps against %.1f" $label [mean [arrivals $registers max]] \
    [mean [partition_register_arrivals $target_pins]]]
}
set_dont_touch $chain_cells
read_constraints
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by place before the tree, and most of their links
# joined flops on different leaves, whose skew in shift mode took over 5,000
# hold buffers. Each top segment is stitched again, with its own flops, so
# that the flops of one leaf follow each other.
source $flow_dir/scan_leaf_order.tcl
set scan_link_nets {}
for {set bin 0} {$bin < 9} {incr bin} {
  if {$bin < 8} {
    set head [$block findNet u_part_${bin}_scan_out]
    set start [lrange [[[$block findInst u_part_$bin] findITerm scan_out] getAvgXY] end-1 end]
  } else {
    set port [$block findBTerm {scan_in[8]}]
    set head [$port getNet]
    set start [lrange [$port getFirstPinLocation] end-1 end]
  }
  lassign [restitch_by_leaf $head [lmap value $start {expr {$value / double([$block getDefUnits])}}]] flops before after
  puts "scan chain $bin: $flops top flops, leaf changes $before before and $after after"
}

# A new link can join leaves far apart, and the cell that drives a scan
# output stays where the old last flop stood. Slew, capacitance and fanout are repaired on
# the links' nets alone, with every other net held, as a repair of all nets
# would also buffer the bus wires over the partitions.
foreach net $scan_link_nets {
  set link_net([$net getName]) 1
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![info exists link_net([$net getName])]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
puts "scan links repaired: [llength $scan_link_nets] nets, [llength $held] others held"

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 2
join_load_regions
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
tee -file $reports/cts_tree.rpt {report_clock_latency -include_internal_latency -digits 1}
tee -append -file $reports/cts_tree.rpt {report_clock_skew -include_internal_latency -digits 1}
tee -append -file $reports/cts_tree.rpt {report_clock_skew -hold -include_internal_latency -digits 1}
report_design_area

write_figures $reports/cts_summary.txt
htree_figures $reports/cts_summary.txt
puts [read [open $reports/cts_summary.txt]]

write_db $::env(OUTPUT)
