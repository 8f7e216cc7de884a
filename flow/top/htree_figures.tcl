# PARTITION CLOCK-TREE DELAY
# The view's max_clock_tree_path on its clock pin, at the slew given. A placed
# view models the partition with ideal clocks and gives 0, and the slow
# insertion of the partition's own run (PARTITION_SUMMARY) stands in for it.
proc partition_tree_delay {slew} {
  set lib [lindex $::env(BLOCK_LIBS) 0]
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in $lib"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set delay 0.0
  if {[regexp {max_clock_tree_path;\s*cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"} $clock_pin -> template values]} {
    set values [split [string map {" " ""} $values] ","]
    set slews [list 0.0]
    if {$template ne "scalar"} {
      set start [string first "lu_table_template($template)" $text]
      regexp {index_1\("([^"]*)"} [string range $text $start [expr {$start + 400}]] -> slews
      set slews [split [string map {" " ""} $slews] ","]
    }
    set delay [lindex $values end]
    for {set i 0} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        if {$i == 0} {
          set delay [lindex $values 0]
        } else {
          set share [expr {double($slew - [lindex $slews [expr {$i - 1}]]) / ([lindex $slews $i] - [lindex $slews [expr {$i - 1}]])}]
          set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        }
        break
      }
    }
  }
  if {$delay > 0.0} {
    return $delay
  }
  set file [open $::env(PARTITION_SUMMARY)]
  set found [regexp {slow_insertion_ps ([-\d.]+)} [read $file] -> delay]
  close $file
  if {!$found} {
    error "no slow_insertion_ps in $::env(PARTITION_SUMMARY)"
  }
  puts "the partition's view has no clock-tree delay: its own run's [format %.1f $delay] ps stands in"
  return $delay
}

# Register clock pins below a net, through clock buffers and gates
proc register_clock_pins {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$inst getMaster] isSequential]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Clock gates below a net, through clock buffers
proc clock_gates_below {net} {
  set gates {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[string match ICG* $master]} {
          lappend gates $inst
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $gates
}

proc arrivals {pins side} {
  return [lmap pin $pins {get_property [get_pins $pin] arrival_${side}_rise}]
}

# Arrivals at a partition's registers: its clock pin's, plus the tree delay
# that the view gives for the slew there
proc partition_register_arrivals {pins} {
  return [lmap pin $pins {expr {[get_property [get_pins $pin] arrival_max_rise] + \
    [partition_tree_delay [get_property [get_pins $pin] slew_max_rise]]}}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the partitions, on the H-tree's tap nets
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match htree_tap_* [$net getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# H-TREE AND UNIT FIGURES
# Late arrivals are the slow corner's and early ones the fast corner's, with
# the derates off. A partition's registers count at its clock pin plus the
# view's tree delay. The partition's own skew comes on top of the unit skew.
proc htree_figures {file} {
  set block [ord::get_db_block]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set taps [partition_clock_pins]
  set tap_late [arrivals $taps max]
  set tap_early [arrivals $taps min]
  set registers {}
  foreach net [$block getNets] {
    if {[regexp {^htree_tap_(top|gates|south)_} [$net getName]]} {
      lappend registers {*}[register_clock_pins $net]
    }
  }
  set register_late [arrivals $registers max]
  set partition_late [partition_register_arrivals $taps]
  set unit_late [concat $register_late $partition_late]

  set summary [open $file a]
  puts $summary [format "htree_taps %d" [llength $taps]]
  puts $summary [format "htree_tap_spread_slow_ps %.1f" [expr {[tcl::mathfunc::max {*}$tap_late] - [tcl::mathfunc::min {*}$tap_late]}]]
  puts $summary [format "htree_tap_spread_fast_ps %.1f" [expr {[tcl::mathfunc::max {*}$tap_early] - [tcl::mathfunc::min {*}$tap_early]}]]
  puts $summary [format "htree_insertion_slow_ps %.1f" [tcl::mathfunc::max {*}$tap_late]]
  puts $summary [format "top_registers_on_taps %d" [llength $registers]]
  puts $summary [format "top_register_mean_arrival_slow_ps %.1f" [mean $register_late]]
  puts $summary [format "partition_register_mean_arrival_slow_ps %.1f" [mean $partition_late]]
  puts $summary [format "unit_insertion_slow_ps %.1f" [tcl::mathfunc::max {*}$unit_late]]
  puts $summary [format "unit_skew_slow_ps %.1f" [expr {[tcl::mathfunc::max {*}$unit_late] - [tcl::mathfunc::min {*}$unit_late]}]]
  foreach pin $taps arrival $tap_late {
    puts $summary [format "tap %s %.1f" $pin $arrival]
  }
  close $summary
}
