source [file dirname [info script]]/../corners.tcl
read_db $::env(INPUT)

set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set summary_file $reports/eco_summary.txt
file delete -force $summary_file

# EXTRACTED WIRES
# One extraction serves both corners, as in the final stage. A mode's SDC is
# read on the extraction, which is read again after it.
proc read_mode {sdc name} {
  set spef $::env(BUILD_DIR)/eco_$name.spef
  read_spef_corners $spef
  set ::scan_enable_free 1
  read_sdc $sdc
  set_false_path -from [get_ports scan_en]
  set_wire_values
  read_spef_corners $spef
}

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/eco_$name.spef
}

proc note_figures {name} {
  set summary [open $::summary_file a]
  puts $summary [format "%s_setup_wns_ps %.1f" $name [worst_slack slow max]]
  puts $summary [format "%s_hold_wns_ps %.1f" $name [expr {min([worst_slack slow min], [worst_slack fast min])}]]
  close $summary
}

extract routed
read_mode $::env(SDC_SHIFT) routed
note_figures routed_shift
read_mode $::env(SDC_FUNC) routed
note_figures routed_func

# REPAIR
# Hold is repaired in both modes, shift first, because the scan inputs are
# false paths in func and their first flops sit at the far end of a tree.
# Each scan input first passes eight buffers at its pin, and its paths get
# 70 ps more hold here than the constraints ask. With the partitions read as
# views this stage saw +7.4 ps at chain 4's first flop, where sign-off read
# -44 ps and flat timing -63 ps: flat timing counts the input from the mean
# clock of all registers, the partitions' earlier ones among them. Shift has
# 10 ns of setup to give.
# Setup is repaired in func only, since shift runs at 10 ns. SLVT is free here
# as in the partition's ECO stage. The H-tree and its chains stay as built.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set_global_routing_layer_adjustment * 0.25
global_route -start_incremental

# CLOCK BALANCE ON THE EXTRACTED TREE
# The tree stage balances the top's registers to the partitions on global
# routes. Routed and extracted, the trees along the pins came out up to 90 ps
# faster than that estimate, so the port registers were clocked early, out_ready
# lost as much on its way into the head gates' enables, and the port skew
# broke its limit. Each clock gate, and the registers on each tap, get more
# links ahead of them here until their mean arrival meets the partitions'
# again. The links are the tree stage's buffers, at about 18 ps each.
# A gate whose enable still misses setup once balanced gets one link more,
# where its registers' own paths leave room for it. One link keeps port
# registers well inside the port skew limit.
source $flow_dir/top/htree_figures.tcl
source $flow_dir/clock_gates.tcl
set block [ord::get_db_block]
set link_ps 18.0
set balance_groups {}
set enable_slack {}
set launch_slack {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [register_clock_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $registers]} {
      lappend balance_groups [list [list [$inst getName]/CLK] $registers htree_delay_eco_[$inst getId]]
      dict set enable_slack [$inst getName] [get_property [get_pins [$inst getName]/ENA] slack_max]
      set worst 1e9
      foreach pin [get_pins -quiet [lmap register $registers {string map {/CLK /QN} $register}]] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
      dict set launch_slack [$inst getName] $worst
    }
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set target [mean [partition_register_arrivals [partition_clock_pins]]]
foreach net [$block getNets] {
  if {![regexp {^htree_tap_(top_[0-9]|south_top)$} [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set registers [register_clock_pins $net]
  if {[llength $registers]} {
    lappend balance_groups [list $loads $registers htree_delay_eco_[$net getName]]
  }
}
set added 0
set skewed 0
set balance_cells {}
set port_chain 0
foreach group $balance_groups {
  lassign $group loads registers prefix
  set links [expr {min(12, int(round(($target - [mean [arrivals $registers max]]) / $link_ps)))}]
  set gate [lindex [split [lindex $loads 0] /] 0]
  if {[dict exists $enable_slack $gate]} {
    set moved [expr {max($links, 0) * $link_ps}]
    if {[dict get $enable_slack $gate] + $moved < 0 && [dict get $launch_slack $gate] - $moved - $link_ps > 0} {
      incr links
      incr skewed
    }
  }
  set box [[$block findInst [lindex [split [lindex $loads 0] /] 0]] getBBox]
  # The tree stage's links are dont_touch, and a buffer goes ahead of them only while they are free.
  set held [lmap pin $loads {expr {[[$block findInst [lindex [split $pin /] 0]] isDoNotTouch] ? [lindex [split $pin /] 0] : [continue]}}]
  if {[llength $held]} {
    unset_dont_touch [get_cells $held]
  }
  for {set link 0} {$link < $links} {incr link} {
    set location [list [expr {[um [$box xMin]] - 0.54 * ($link % 6 + 1)}] [expr {[um [$box yMin]] - 0.27 * ($link / 6 + 1)}]]
    lappend balance_cells [get_full_name [insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location $location -buffer_name ${prefix}_$link -net_name ${prefix}_$link]]
  }
  if {[llength $held]} {
    set_dont_touch [get_cells $held]
  }
  incr added [expr {max($links, 0)}]
}
# PORT REGISTERS TO THE MEAN
# Sign-off holds every register at the stream ports within 5% of the period
# of the mean arrival, from which their budgets count. The groups above meet
# the target on average, while single leaves can come out ahead of it. A port
# register more than a link ahead gets links ahead of its own clock pin, as
# far as the paths it launches leave room, one chain for the registers of a
# leaf that need the same count. A register that an input pin reaches, and
# whose own input has under 30 ps of setup slack here, timed without the 5%
# derates, gets one link as well, where that keeps it within 20 ps after the
# target: out_ready missed the head's bank bits by 25 ps in sign-off, where
# those stood 44 ps before the mean at FF.
set stream_inputs [get_ports {in_valid in_data* out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data* out_last}]
proc port_register_clock {pin} {
  if {[catch {get_full_name [get_property $pin instance]} name]} {
    return {}
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    return {}
  }
  return [list "[$inst getName]/CLK"]
}
set input_clock_pins {}
foreach pin [get_fanout -from $stream_inputs -endpoints_only] {
  lappend input_clock_pins {*}[port_register_clock $pin]
}
set port_clock_pins $input_clock_pins
foreach pin [get_fanin -to $stream_outputs -startpoints_only] {
  lappend port_clock_pins {*}[port_register_clock $pin]
}
set port_clock_pins [lsort -unique $port_clock_pins]
set port_arrivals [arrivals $port_clock_pins max]
set port_groups [dict create]
set bounded 0
set input_misses 0
foreach pin $port_clock_pins arrival $port_arrivals {
  set links [expr {int(floor(($target - $arrival) / $link_ps))}]
  if {$links < 1 && $pin in $input_clock_pins && $arrival + $link_ps < $target + 20.0} {
    set data [get_pins -quiet [string map {/CLK /D} $pin]]
    if {[llength $data] && [get_property $data slack_max] < 30.0} {
      set links 1
      incr input_misses
    }
  }
  if {$links < 1} {
    continue
  }
  set inst [lindex [split $pin /] 0]
  set launch 1e9
  foreach output [get_pins -quiet [list $inst/QN $inst/Q]] {
    set launch [expr {min($launch, [get_property $output slack_max])}]
  }
  set room [expr {int(floor(($launch - 5.0) / $link_ps))}]
  if {$room < $links} {
    set links [expr {max($room, 0)}]
    incr bounded
  }
  if {$links < 1} {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects [get_pins $pin]]]
  dict lappend port_groups [list $leaf $links] $pin
}
set port_links 0
set port_moved 0
dict for {key loads} $port_groups {
  lassign $key leaf links
  set box [[$block findInst [lindex [split [lindex $loads 0] /] 0]] getBBox]
  set prefix port_clock_[incr port_chain]
  for {set link 0} {$link < $links} {incr link} {
    set cell BUFx4f_ASAP7_75t_L
    if {$link == $links - 1 && [llength $loads] > 4} {
      set cell BUFx12f_ASAP7_75t_L
    }
    set location [list [expr {[um [$box xMin]] - 0.54 * ($link % 6 + 1)}] [expr {[um [$box yMin]] + 0.27 * ($link / 6 + 1)}]]
    lappend balance_cells [get_full_name [insert_buffer -load_pins [get_pins $loads] -buffer_cell $cell \
      -location $location -buffer_name ${prefix}_$link -net_name ${prefix}_$link]]
  }
  incr port_links $links
  incr port_moved [llength $loads]
}
puts [format "port registers: %d at the stream ports, %d moved toward %.1f ps by %d links in %d chains, %d held short by their own paths" \
  [llength $port_clock_pins] $port_moved $target $port_links [dict size $port_groups] $bounded]
puts "port registers with under 30 ps on their input, given a link: $input_misses"

join_load_regions
set_dont_touch $balance_cells
puts [format "clock balance: %d groups against %.1f ps, %d links added, %d gates a link later for their enables" \
  [llength $balance_groups] $target $added $skewed]

read_mode $::env(SDC_SHIFT) routed
set scan_main_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_inputs [concat $scan_main_inputs [get_ports {scan_in[8]}]]
foreach port $scan_inputs {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set pin [[ord::get_db_block] findBTerm [get_full_name $port]]
  set box [$pin getBBox]
  set location [list [expr {[um [$box xMax]] + 2.0}] [um [$box yCenter]]]
  for {set link 0} {$link < 8} {incr link} {
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name ${name}_delay_$link -net_name ${name}_delay_$link
  }
}
set_input_delay {*}[at_mean_arrival clk] -min -70 $scan_main_inputs
set_input_delay {*}[at_mean_arrival pclk] -min -70 [get_ports {scan_in[8]}]
repair_timing -hold -hold_margin 5
read_mode $::env(SDC_FUNC) routed

# SCAN ENABLE TREE AND GATE ENABLES
# The tree was buffered at placement, and its longest branches broke the slew
# limit once routed. The clone gates of the tree stage share their original's
# enable net, which no repair had seen since, and the output FIFO's entry
# enables reached nine clones along the pins at a 600 ps slew. Enable nets
# over 80% of the 320 ps limit are repaired with the tree; a repair of every
# enable net also buffered the output FIFO head gate's, on out_ready's path,
# and cost 180 ps of setup. Every other signal net is held by dont_touch while
# these are repaired, since a repair of all nets also buffered the bus wires
# and cost 74 ps of setup.
# The regions are lifted for this repair, because repair placed its new
# buffers outside them: a buffer of the scan-enable tree stood in a channel
# mouth, 213 um from its loads along the pin strip (407 ps of slew). Lifted
# through the setup and hold repairs as well, they cost 140 ps of setup.
set lifted_regions [lift_regions]
set block [ord::get_db_block]
set scan_nets {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
set slow_enables 0
foreach pin [get_pins -hierarchical */ENA] {
  if {[get_property $pin slew_max] > 256} {
    set net [[[$block findInst [get_full_name [get_property $pin instance]]] findITerm ENA] getNet]
    if {$net ni $scan_nets} {
      lappend scan_nets $net
      incr slow_enables
    }
  }
}
puts "gate enables over 256 ps of slew: $slow_enables nets"

# A buffer of the tree that stands over 50 um from the centre of its loads
# moves to that centre before the repair: one stood in a channel mouth and
# drove two loads 120 and 213 um away along the pin strip.
set moved_drivers 0
foreach net $scan_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys])}]
  set box [[$driver getInst] getBBox]
  if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > 50 * [$block getDefUnits]} {
    [$driver getInst] setLocation $x $y
    incr moved_drivers
  }
}
puts "scan-enable tree buffers moved to their loads: $moved_drivers"
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $scan_nets} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "scan-enable tree and gate enables: [llength $scan_nets] nets, [llength $held] others held"
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
restore_regions $lifted_regions

# STACKED BUFFERS
# Setup repair at placement left chains of buffers standing on one spot, each
# with a single load (three on out_ready's way to the head gate enables, 18 ps
# each). A setup buffer whose input comes from another buffer within 2 um,
# and is its only load, adds a stage and no drive, so it goes. The repairs
# that follow size the remaining driver.
set stacked {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getITerms]] != 2} {
    continue
  }
  foreach iterm [$input getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      continue
    }
    set here [$inst getBBox]
    set there [$driver getBBox]
    if {abs([$here xCenter] - [$there xCenter]) + abs([$here yCenter] - [$there yCenter]) < 2 * [$block getDefUnits]} {
      lappend stacked [$inst getName]
    }
  }
}
puts "stacked setup buffers: [llength $stacked]"
if {[llength $stacked]} {
  remove_buffers {*}$stacked
}

# INPUT PORT BUFFERS
# Every switching input must meet a buffer before its logic. Inputs whose
# loads include gates get one, sized by the repair that follows, at the centre
# of those gates: it adds a stage but takes their pins off the wire from the
# pin. Buffers placed at the pins cost 60 to 160 ps, since they then drove
# that wire alone.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set gates {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && ![$master isBlock]} {
      lappend gates "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set box [[$iterm getInst] getBBox]
      lappend xs [um [$box xCenter]]
      lappend ys [um [$box yCenter]]
    }
  }
  if {![llength $gates]} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]_port_buffer
  insert_buffer -load_pins [get_pins $gates] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [mean $xs] [mean $ys]] -buffer_name $name -net_name $name
  incr port_buffers
}
puts "input port buffers: $port_buffers"

# Setup is repaired without new buffers first. On one build the full repair
# alone reached -42 ps on its own estimate but read -363 ps timed in full, and
# was taken back whole, its sizing and threshold swaps too (-111 ps left).
# Without buffers the same moves stood at -42 ps. The full repair that follows
# keeps only what it gains.
repair_timing -setup -setup_margin 5 -skip_buffering
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement -verbose

set start_time [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1
set detailed_route_seconds [expr {[clock seconds] - $start_time}]
set violations [drt::detailed_route_num_drvs]
write_db $::env(OUTPUT)
if {$violations > 0} {
  puts "eco: $violations router violations"
  exit 1
}

# FIGURES
extract repaired
read_mode $::env(SDC_SHIFT) repaired
note_figures repaired_shift
read_mode $::env(SDC_FUNC) repaired
note_figures repaired_func
set summary [open $summary_file a]
puts $summary "router_violations $violations"
puts $summary "detailed_route_s $detailed_route_seconds"
close $summary
puts [read [open $summary_file]]
