set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set clock_name $::env(CLOCK)
set instances [expr {[info exists ::env(INSTANCES)] ? $::env(INSTANCES) : {}}]
set out $::env(OUT)
file mkdir $out

proc require_file {path} {
  if {![file readable $path]} {
    puts "FAIL  flat timing: missing input $path"
    exit 1
  }
}

foreach path [concat $::env(NETLISTS) $::env(SDC) [list $::env(TOP_SPEF)]] {
  require_file $path
}
if {[llength $instances]} {
  require_file $::env(BLOCK_SPEF)
}

# LIBRARIES
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
# Filler and tap cells have no timing view and link as empty boxes.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

read_spef $::env(TOP_SPEF)
foreach instance $instances {
  if {[llength [get_cells -quiet $instance]] != 1} {
    puts "FAIL  flat timing: no instance $instance in $::env(TOP)"
    exit 1
  }
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# Drivers without parasitics. A driver whose net has no load (an unread SRAM
# output bit) needs none.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set examples {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FAIL  flat timing: cannot read '$name' in the annotation report"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    if {[llength $examples] < 5} {
      lappend examples $name
    }
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL  flat timing: no annotation report"
  exit 1
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  puts "FAIL  flat timing: no clock $clock_name in $::env(SDC)"
  exit 1
}
set period [get_property [get_clocks $clock_name] period]

# The SDC took its port reference on the parasitics above. They are read again,
# since the output loads that it sets would otherwise be timed wrongly.
read_spef $::env(TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# SLACK
set figures [open $out/figures.txt w]
puts $figures [format "flat_unannotated_%s_%s_nets %d" $mode $corner $unannotated]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {$worst eq "" || abs($worst) > 1e20} {
    puts "FAIL  flat timing: no $check paths"
    exit 1
  }
  puts $figures [format "flat_%s_%s_%s_wns_ps %.1f" $check $mode $corner $worst]
  puts $figures [format "flat_%s_%s_%s_tns_ps %.1f" $check $mode $corner [sta::total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $out/$check.rpt
}
if {$unannotated} {
  puts "unannotated drivers with loads: $unannotated, such as $examples"
}

# Worst endpoints, one line each
set paths [open $out/paths.txt w]
foreach {check side} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $paths [format "%-5s %s %-5s %8.1f  %s -> %s" $check $mode $corner [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $paths

# CLOCK SINKS
# Clock pins of edge-triggered registers and of SRAMs; a clock gate is no sink.
# A sink inside a block belongs to that block, and with no blocks to the level.
proc block_of {name} {
  global instances
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  if {![llength $instances]} {
    return $::env(TOP)
  }
  return ""
}

set sinks {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set gate 0
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name=~fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks $pin
    }
  }
}
set sram_count [expr {[llength $sinks] - $register_count}]
if {$register_count == 0} {
  puts "FAIL  flat timing: no register on $clock_name"
  exit 1
}

# Mean arrival of each block's registers, midway between early and late with
# the derates on, as the port budgets of the constraints count it
set middles [dict create]
foreach pin [lrange $sinks 0 [expr {$register_count - 1}]] {
  set block [block_of [get_full_name $pin]]
  if {$block ne ""} {
    dict lappend middles $block [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
}
set block_means [dict map {block values} $middles {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
set derated_insertion [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]

# PORT BUDGETS
# The worst path through each port of the blocks is cut where it crosses the
# boundary, and both parts are counted from the block's mean clock arrival.
# The crossing net has no node at the pin, so its wire counts as outside.
proc crossing_point {points direction} {
  if {$direction eq "input"} {
    set points [lreverse $points]
  }
  set block [block_of [get_full_name [get_property [lindex $points 0] pin]]]
  if {$block eq ""} {
    return {}
  }
  set crossing ""
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    if {[block_of $pin_name] ne $block || (![llength $::instances] && [get_ports -quiet $pin_name] ne "")} {
      break
    }
    set crossing $point
  }
  return [list $block $crossing]
}

if {[info exists ::env(PORT_TABLE)] && $::env(PORT_TABLE)} {
  if {[llength $instances]} {
    set first [lindex $instances 0]
    set port_pins [get_pins $first/*]
    set prefix_length [string length $first/]
  } else {
    set port_pins [get_ports *]
    set prefix_length 0
  }
  set names {}
  foreach pin $port_pins {
    set name [regsub {\[\d+\]$} [string range [get_full_name $pin] $prefix_length end] ""]
    if {$name ni $::env(PORT_SKIP) && $name ni $names} {
      lappend names $name
    }
  }

  set table [open $out/ports.txt w]
  if {$corner eq "slow"} {
    set side max
    puts $table "Setup through the block ports, $mode mode, slow corner, in ps from the block's mean clock arrival"
    puts $table [format "%-16s %-4s %-9s %8s %8s %8s  %s" port dir block outside inside slack path]
  } else {
    set side min
    puts $table "Hold through the block ports, $mode mode, fast corner, in ps from the block's mean clock arrival"
    puts $table [format "%-16s %-4s %-9s %8s %8s %8s  %s" port dir block arrival required slack path]
  }
  foreach name [lsort $names] {
    if {[llength $instances]} {
      set through [get_pins -quiet [lmap instance $instances {string cat $instance/$name}]]
      if {![llength $through]} {
        set through [get_pins -quiet [lmap instance $instances {string cat $instance/$name\[*\]}]]
      }
    } else {
      set through [get_ports -quiet [list $name $name\[*\]]]
    }
    set direction [get_property [lindex $through 0] direction]
    set path_end [find_timing_paths -through $through -path_delay $side -group_path_count 1]
    if {![llength $path_end]} {
      puts $table [format "%-16s %-4s %-9s %8s %8s %8s  no timed path" $name [string range $direction 0 2] - - - -]
      continue
    }
    lassign [crossing_point [get_property $path_end points] $direction] block crossing
    if {$crossing eq ""} {
      puts "FAIL  flat timing: the worst path through $name does not cross a block's boundary"
      exit 1
    }
    set mean [dict get $block_means $block]
    set arrival [expr {[get_property $crossing arrival] - $mean}]
    set required [expr {[get_property $crossing required] - $mean}]
    set slack [get_property $path_end slack]
    set ends "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    if {$side eq "max" && $direction eq "input"} {
      set first_value $arrival
      set second_value [expr {$period - $required}]
    } elseif {$side eq "max"} {
      set first_value [expr {$period - $required}]
      set second_value $arrival
    } else {
      set first_value $arrival
      set second_value $required
    }
    puts $table [format "%-16s %-4s %-9s %8.1f %8.1f %8.1f  %s" $name [string range $direction 0 2] $block \
      $first_value $second_value $slack $ends]
  }
  close $table
}

# CLOCK FIGURES
# Arrivals are read without the OCV derates, which would count 5% of the
# latency as skew. The tap of a block is the first cell on its clock net.
if {[info exists ::env(CLOCK_FIGURES)] && $::env(CLOCK_FIGURES)} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  set groups [dict create]
  set late_all {}
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    lappend late_all $late
    set block [block_of [get_full_name $pin]]
    if {$block ne ""} {
      dict lappend groups $block [list $late [get_property $pin arrival_min_rise]]
    }
  }

  set clock_file [open $out/clock.txt w]
  puts $clock_file [format "%d register and %d SRAM clock pins on %s, %s corner, derates off (ps)" $register_count $sram_count $clock_name $corner]
  puts $clock_file [format "%-14s %8s %8s %8s %8s" block tap earliest latest skew]
  set taps {}
  foreach block [lsort [dict keys $groups]] {
    set lates [lmap entry [dict get $groups $block] {lindex $entry 0}]
    set earlies [lmap entry [dict get $groups $block] {lindex $entry 1}]
    set skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    set tap -
    if {[llength $instances]} {
      set tap_pins [get_pins -quiet -of_objects [get_nets -quiet $block/$::env(BLOCK_CLOCK_PORT)] -filter "direction==input"]
      if {![llength $tap_pins]} {
        puts "FAIL  flat timing: no cell on the clock port of $block"
        exit 1
      }
      set tap [format %.1f [tcl::mathfunc::max {*}[lmap pin $tap_pins {get_property $pin arrival_max_rise}]]]
      lappend taps $tap
    }
    puts $clock_file [format "%-14s %8s %8.1f %8.1f %8.1f" $block $tap \
      [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] $skew]
    puts $figures [format "clock_skew_%s_%s_ps %.1f" $block $corner $skew]
  }
  close $clock_file
  if {[llength $instances]} {
    if {[llength $taps] != [llength $instances]} {
      puts "FAIL  flat timing: [llength $taps] of [llength $instances] blocks have clock sinks"
      exit 1
    }
    puts $figures [format "clock_tap_spread_%s_ps %.1f" $corner [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
  }
  puts $figures [format "clock_insertion_%s_ps %.1f" $corner [tcl::mathfunc::max {*}$late_all]]
  puts $figures [format "clock_insertion_derated_%s_ps %.1f" $corner $derated_insertion]
  puts $figures [format "clock_skew_unit_%s_ps %.1f" $corner [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}]]
}

close $figures
puts "flat timing done: $mode, $corner"
