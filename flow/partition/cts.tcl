source [file dirname [info script]]/../corners.tcl
read_db $::env(INPUT)

read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M5 -clock M4-M5

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# ELECTRICAL REPAIR
# scan_en reaches every scan flop and clock gate and was left unbuffered while it was held.
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# before the flops around them. Their clock pins are taken off the clock net
# here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "sram clock pins taken off the tree: [llength $sram_clock_pins]"

# CLOCK GATES
# The input port's index gate was clocked so far ahead of its registers that
# tri_valid missed its enable. Large gates are split and every gate gets a
# cell for its load, as at the top.
source $flow_dir/clock_gates.tcl
clone_large_gates 32
strengthen_gates R
detailed_placement

# CLOCK TREE
# LVT buffers keep the insertion inside the partition's 350 ps share. Skew is
# bounded at 40 ps, which leaves room within the 60 ps limit for the SRAMs and
# for routed wires. The tree builder copies no gates of its own, so that every
# gate in the netlist is one of those placed above.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 40 -max_sink_slew 75 -no_gate_clones

# Walks up a clock net through buffers to the net that feeds the first one
proc net_above_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Each SRAM clock pin gets a buffer of its own beside it, since the pin's
# 25 fF at the end of a shared leaf wire gave 116 ps of slew and a pin 58 ps
# late. The buffer is tried on the leaf nets nearest to the pin and on the
# nets that feed them, and keeps the one that brings the pin's arrival
# closest to the mean arrival at the flops.
proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        if {[net_above_buffers $net] eq $root} {
          lappend leaves $net
        }
        break
      }
    }
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

estimate_parasitics -placement
set flop_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "mean flop clock arrival %.1f ps" $target]

set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_buffer_count 0
foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_buffer_count]
  $buffer setLocation [expr {$pin_x - [$sram_buffer_master getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block sram_clock_$sram_buffer_count]
  $buffer_net setSigType CLOCK
  incr sram_buffer_count
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set buffer_input [$buffer findITerm A]

  set candidates {}
  foreach net [leaf_nets $old_net] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set nearest {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [lindex $candidate 1]
    lappend nearest $net [input_net [[$net getFirstOutput] getInst]]
  }

  set best_net NULL
  set best_error 1e12
  foreach net [lsort -unique $nearest] {
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best_net $net
      set best_arrival $arrival
    }
    $buffer_input disconnect
  }
  $buffer_input connect $best_net
  puts [format "%s on %s through %s, arrival %.1f ps" $pin_name [$best_net getName] [$buffer getName] $best_arrival]
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
detailed_placement
estimate_parasitics -placement

tee -file $reports/cts_tree_built.rpt {report_clock_latency -digits 1}
tee -append -file $reports/cts_tree_built.rpt {report_clock_skew -digits 1}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP REPAIR
# A first pass without SLVT; SLVT is freed only if setup still misses. Its
# share stands in the summary against the 35% limit.
repair_timing -setup -setup_margin 10
set slvt_used 0
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
  repair_timing -setup -setup_margin 10
  set slvt_used 1
}
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# Both corners are loaded, so hold is repaired at SS and FF together. The 10 ps
# margin covers the few picoseconds by which flat timing reads hold worse, and
# the change from estimated to routed wires.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
tee -file $reports/cts_tree.rpt {report_clock_latency -digits 1}
tee -append -file $reports/cts_tree.rpt {report_clock_skew -digits 1}
tee -append -file $reports/cts_tree.rpt {report_clock_skew -hold -digits 1}
report_design_area

# SUMMARY
# The timer's own skew report also pairs each clock gate with its flops, which
# its place above them sets about 200 ps apart by design, so the summary gives
# the spread of arrivals at flops and SRAMs instead.
write_figures $reports/cts_summary.txt
set summary [open $reports/cts_summary.txt a]
puts $summary "slvt_freed $slvt_used"
close $summary
puts [read [open $reports/cts_summary.txt]]

write_db $::env(OUTPUT)
