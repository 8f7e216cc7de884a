source [file dirname [info script]]/../corners.tcl
read_db $::env(INPUT)

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M5 -clock M4-M5

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set summary_file $reports/eco_summary.txt
file delete -force $summary_file

# EXTRACTED TIMING
# The kit has one set of extraction rules, so one extraction serves both
# corners, and each corner reads it for itself. The SDC is read again on it.
proc extract_and_time {name} {
  global reports
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/eco_$name.spef
  read_constraints_on read_spef_corners $::env(BUILD_DIR)/eco_$name.spef
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins} > $reports/eco_${name}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins} > $reports/eco_${name}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${name}_electrical.rpt

  set figures [list \
    setup_wns_ps [worst_slack slow max] \
    hold_wns_ps [expr {min([worst_slack slow min], [worst_slack fast min])}] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count]]
  set summary [open $reports/eco_summary.txt a]
  dict for {figure value} $figures {
    puts $summary [format "%s_%s %.1f" $name $figure $value]
  }
  close $summary
  return $figures
}

# Hold is repaired to 5 ps, which flat timing takes back: it reads hold inside
# a block 4 to 6 ps worse than the block alone.
set setup_margin 15
set hold_margin 5
proc closed {figures} {
  return [expr {[dict get $figures setup_wns_ps] >= 0
    && [dict get $figures hold_wns_ps] >= $::hold_margin
    && [dict get $figures slew_violations] == 0
    && [dict get $figures capacitance_violations] == 0
    && [dict get $figures fanout_violations] == 0}]
}

# SHORTS LEFT BY THE ROUTER
# The router can end with a few violations, and extraction refuses a layout
# with shorts. The nets of every violation then lose their wires, the first
# round routes them again, and the routed database is not timed.
proc violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return $nets
}

proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "no net $name of the router's report"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

drt::check_drc -output_file $reports/eco_input_drc.rpt
set drc_nets [violation_nets $reports/eco_input_drc.rpt]
set drc_nets [lsort -unique $drc_nets]
puts "router violations in the routed database: [llength $drc_nets] nets to route again"
if {[llength $drc_nets]} {
  set figures [list setup_wns_ps -1 hold_wns_ps -1 slew_violations 0 capacitance_violations 0 fanout_violations 0]
} else {
  set figures [extract_and_time routed]
}

# PORT BUFFERS
# Sign-off wants a buffer between each input port and the logic behind it.
# Six control inputs reach an AND or OR gate straight from synthesis, and no
# step buffers them. Each such port gets a buffer at its pin, kept by
# dont_touch, since setup repair would take it out again.
proc add_port_buffers {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_top [[$block getCoreArea] yMax]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "clk"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set x [[$bterm getBBox] xCenter]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [list [um $x] [um [expr {$core_top - $row_height}]]] -buffer_name port_buffer]
    set_dont_touch $buffer
    puts "port [$bterm getName]: buffer [get_full_name $buffer]"
  }
}

# REPAIR ROUNDS
# Each round repairs on extracted wires, places the changed cells, routes the
# touched nets again and extracts. The first round also buffers the ports. The
# new wires moved slack by up to 20 ps either way in trials, hence the 15 ps
# setup margin and up to three rounds.
# SLVT stays free, as at global route, and the layers keep their 25% cut.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set_global_routing_layer_adjustment * 0.25
set_thread_count 8
set detailed_route_seconds 0
set violations 0
set round 0
while {$round == 0 || (![closed $figures] && $round < 3)} {
  incr round
  global_route -start_incremental
  if {$round == 1} {
    add_port_buffers
    destroy_wires $drc_nets
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  check_placement -verbose

  # A route that ends with a few shorts is run again once with the wires of
  # their nets taken off, as the router can leave them on nets that the round
  # did not touch.
  set start_time [clock seconds]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    puts "eco round $round: $violations router violations, routed again without their nets' wires"
    destroy_wires [lsort -unique [violation_nets $reports/eco_drc.rpt]]
    detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/eco_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
  }
  incr detailed_route_seconds [expr {[clock seconds] - $start_time}]
  if {$violations > 0} {
    write_db $::env(BUILD_DIR)/eco_failed.odb
    puts "eco round $round: $violations router violations"
    exit 1
  }
  set figures [extract_and_time round$round]
}

write_db $::env(OUTPUT)

# SUMMARY
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
write_figures $reports/eco_figures.txt
set summary [open $summary_file a]
puts $summary "eco_rounds $round"
puts $summary "router_violations $violations"
puts $summary "detailed_route_s $detailed_route_seconds"
dict for {figure value} $figures {
  puts $summary [format "%s %.1f" $figure $value]
}
set file [open $reports/eco_figures.txt]
puts -nonewline $summary [read $file]
close $file
close $summary
puts [read [open $summary_file]]
