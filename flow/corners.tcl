# SLOW AND FAST CORNERS
# setup.tcl reads the libraries of one corner. Its reads are collected here and
# repeated for both corners, so that repair sees setup at SS and hold at SS and
# FF in one session. The SRAM views are typical only and serve both, and a
# hardened block's slow view is followed by its fast one.
rename read_liberty read_liberty_for_corner
proc read_liberty {file} {
  lappend ::slow_libraries $file
}
source [file dirname [info script]]/setup.tcl
rename read_liberty {}
rename read_liberty_for_corner read_liberty

define_corners slow fast
foreach lib $slow_libraries {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $lib]
}

# CONSTRAINTS
# scan_en is left free of case analysis in the layout stages, so that it gets
# a buffer tree and the shift paths get hold repair together with func ones.
# It is held in every sign-off mode, so its own paths carry no timing there
# and are not timed here either.
proc read_constraints {} {
  set ::scan_enable_free 1
  read_sdc $::env(SDC_FUNC)
  set_false_path -from [get_ports scan_en]
  set_wire_values
}

# CONSTRAINTS ON THE WIRES
# The SDC takes its port reference, the register clocked nearest the mean
# arrival, from the parasitics loaded when it is read. Read on none, it took a
# register 90 ps early at the top, so that its own stages repaired the ports
# against another reference than sign-off's. The SDC is read on the wires that
# the stage times with, and these are loaded again after it, because a load
# set after the parasitics is timed wrongly.
proc read_constraints_on {args} {
  {*}$args
  read_constraints
  {*}$args
}

# One extraction serves both corners, and each corner reads it for itself.
proc read_spef_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# STAGE FIGURES
proc worst_slack {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc negative_slack_total {corner side} {
  return [sta::total_negative_slack -$side -scene $corner]
}

# Latest arrival and spread of arrivals at the flop and SRAM clock pins, from
# the earliest early to the latest late one
proc clock_figures {corner} {
  tee -quiet -variable latency [list report_clock_latency -corner $corner -digits 1]
  regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $latency all earliest latest
  return [list $latest [expr {$latest - $earliest}]]
}

# Spread of the late arrivals at the flop and SRAM clock pins. The pins' own
# arrival is the latest over the corners, so this is the slow corner's.
proc late_arrival_spread {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of $inst -filter "is_clock==1"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Area of the standard cells and of the hold buffers, which repair names hold*
proc area_figures {} {
  set cell_area 0
  set hold_area 0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_buffers
    }
  }
  return [list $cell_area $hold_buffers $hold_area]
}

# Name and value lines of a stage's summary. Latency and skew are read
# without the OCV derates, which would count 10% of the latency as spread, so
# the derates are taken off here: read_constraints sets them again.
proc write_figures {file} {
  set summary [open $file w]
  foreach corner {slow fast} {
    puts $summary [format "%s_setup_wns_ps %.1f" $corner [worst_slack $corner max]]
    puts $summary [format "%s_setup_tns_ps %.1f" $corner [negative_slack_total $corner max]]
    puts $summary [format "%s_hold_wns_ps %.1f" $corner [worst_slack $corner min]]
    puts $summary [format "%s_hold_tns_ps %.1f" $corner [negative_slack_total $corner min]]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach corner {slow fast} {
    lassign [clock_figures $corner] latest spread
    puts $summary [format "%s_insertion_ps %.1f" $corner $latest]
    puts $summary [format "%s_latency_spread_ps %.1f" $corner $spread]
  }
  puts $summary [format "slow_skew_ps %.1f" [late_arrival_spread]]
  lassign [area_figures] cell_area hold_buffers hold_area
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "hold_buffers %d" $hold_buffers]
  puts $summary [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $summary [format "hold_buffer_share_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  puts $summary [format "slvt_share_pct %.1f" [slvt_share]]
  close $summary
}
