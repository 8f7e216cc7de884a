# Holds a placed level to its floorplan and scan targets. Reads LEVEL (partition
# or top), DEF, and BLOCK_LEFS for the top; prints one line a finding and exits
# 1 on any failure. With STAGE=final it judges the routed level, whose items
# are named final_ITEM_LEVEL, and a failing item that PENDING lists is open.
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placement"}]
set pending {}
if {[info exists ::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set failures 0
set opens 0
set checks 0

proc judge {ok name detail} {
  global failures opens checks stage level pending
  incr checks
  if {$stage ne "placement"} {
    set name ${stage}_${name}_$level
  }
  if {$ok} {
    puts "pass  $name: $detail"
  } elseif {$name in $pending} {
    puts "open  $name: $detail"
    incr opens
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc box_of {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Edge of the die that a port's pin lies on, and its position along that edge
proc pin_place {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {none 0 none}
  }
  set pin [lindex $pins 0]
  set boxes [$pin getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  global dbu
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  set tolerance 0.01
  if {abs($y1 - $die_y1) < $tolerance} {
    return [list north [expr {($x0 + $x1) / 2}] $layer]
  } elseif {abs($y0 - $die_y0) < $tolerance} {
    return [list south [expr {($x0 + $x1) / 2}] $layer]
  } elseif {abs($x0 - $die_x0) < $tolerance} {
    return [list west [expr {($y0 + $y1) / 2}] $layer]
  } elseif {abs($x1 - $die_x1) < $tolerance} {
    return [list east [expr {($y0 + $y1) / 2}] $layer]
  }
  return [list inside 0 $layer]
}

proc layer_number {name} {
  if {[regexp {^M([0-9]+)$} $name -> number]} {
    return $number
  }
  return 99
}

# Highest layer that set_routing_layers names in a level's layout scripts
proc scripted_top_layer {level} {
  global flow_dir
  set highest 0
  foreach script [glob -nocomplain $flow_dir/$level/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*set_routing_layers\s+.*-signal\s+M[0-9]+-M([0-9]+)} $line -> top]} {
        set highest [expr {max($highest, $top)}]
      }
      if {[regexp {^\s*set_routing_layers\s+.*-clock\s+M[0-9]+-M([0-9]+)} $line -> top]} {
        set highest [expr {max($highest, $top)}]
      }
    }
    close $file
  }
  return $highest
}

# Fill and decap cells, which the final stage adds, count neither as cells nor
# toward utilization.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# MACROS
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set outside {}
set loose {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend outside [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend loose [$inst getName]
  }
}
judge [expr {[llength $outside] == 0}] macros_inside_die "[llength $macros] macros, outside: [lrange $outside 0 4]"
judge [expr {[llength $loose] == 0}] macros_fixed "not fixed: [lrange $loose 0 4]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box_of [lindex $macros $i]] a0 b0 a1 b1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_of [lindex $macros $j]] c0 d0 c1 d1
    if {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
judge [expr {[llength $overlaps] == 0}] macros_apart "overlaps: [lrange $overlaps 0 3]"

# Every cell is placed, and none sits in a macro's keep-out
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge [expr {$unplaced == 0}] cells_placed "$unplaced of [llength $cells] cells unplaced"

# UTILIZATION AND SUPPLIES
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
lassign $core_box cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $unpowered] == 0}] supplies_connected "[llength $unpowered] supply pins unconnected: [lrange $unpowered 0 3]"

if {$level eq "partition"} {
  # PARTITION
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  judge [expr {$utilization >= 59.0 && $utilization <= 66.0}] utilization [format "%.1f%% of the core (target 62%%, placed cells included)" $utilization]

  set halo_x 1.08
  set halo_y 0.54
  set intruders 0
  set macro_boxes {}
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend macro_boxes [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
  }
  foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    foreach keepout $macro_boxes {
      lassign $keepout k0 l0 k1 l1
      if {$x0 < $k1 && $k0 < $x1 && $y0 < $l1 && $l0 < $y1} {
        incr intruders
        break
      }
    }
  }
  judge [expr {$intruders == 0}] macro_keepouts "$intruders cells inside a macro's keep-out of $halo_x x $halo_y um"

  # Macro pins sit on the west edge of every SRAM view. A buffer west of the
  # centre must be mirrored to face east, and one east of it unmirrored. Table
  # banks stand in facing pairs from west to east: the west bank of a pair is
  # mirrored and the east one not, so both face the channel between them.
  set center_x [expr {($die_x0 + $die_x1) / 2}]
  set wrong {}
  set banks {}
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      lappend banks [list $x0 $inst]
      continue
    }
    set want [expr {($x0 + $x1) / 2 < $center_x ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  set position 0
  foreach entry [lsort -real -index 0 $banks] {
    set inst [lindex $entry 1]
    set want [expr {$position % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    incr position
  }
  judge [expr {[llength $wrong] == 0}] macro_pins_face_logic "wrong orientation: [lrange $wrong 0 3]"

  set counts [dict create fakeregfile_64x64 0 fakeram_256x64 0 fakeram7_64x256 0]
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  set banks [dict get $counts fakeregfile_64x64]
  judge [expr {$banks in {4 8} && [dict get $counts fakeram_256x64] == 2 && [dict get $counts fakeram7_64x256] == 2}] macro_set "$counts"

  # All ports on the spine edge (north in R0), the clock at its centre
  set misplaced {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_place $bterm] edge along layer
    if {$edge ne "north"} {
      lappend misplaced "[$bterm getName] $edge"
    }
    if {[layer_number $layer] > 5} {
      lappend high "[$bterm getName] $layer"
    }
    if {[$bterm getName] eq "clk"} {
      set clock_along $along
    }
  }
  judge [expr {[llength $misplaced] == 0}] pins_on_spine_edge "off the north edge: [lrange $misplaced 0 3]"
  judge [expr {[llength $high] == 0}] pin_layers "above M5: [lrange $high 0 3]"
  judge [expr {[info exists clock_along] && abs($clock_along - $center_x) <= 1.0}] clock_pin_centre \
    [format "clk at %.2f um, edge centre %.2f um" [expr {[info exists clock_along] ? $clock_along : -1}] $center_x]

  # Supply pins on M5 straps
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  judge [expr {$supply_layers eq "M5"}] supply_pins_M5 "supply pin layers: $supply_layers"

  set routing_top [scripted_top_layer partition]
  judge [expr {$routing_top > 0 && $routing_top <= 5}] routing_layers "highest layer in the partition's set_routing_layers: M$routing_top (limit M5)"
} else {
  # TOP
  set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  judge [expr {$ratio >= 3.15 && $ratio <= 3.85}] outline_ratio [format "%.2f:1 (target 3.5:1, 10%% either way)" $ratio]

  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vsu_partition"} {
      lappend partitions $inst
    }
  }
  judge [expr {[llength $partitions] == 8}] partition_count "[llength $partitions] partitions"

  set wrong {}
  set rows [dict create 0 {} 1 {}]
  foreach inst $partitions {
    if {![regexp {u_part_([0-7])$} [$inst getName] -> bin]} {
      lappend wrong "[$inst getName] unknown"
      continue
    }
    set row [expr {$bin / 4}]
    set want [expr {$row ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    lassign [box_of $inst] x0 y0 x1 y1
    dict lappend rows $row [list [expr {$bin % 4}] $x0 $x1 $y0 $y1]
  }
  judge [expr {[llength $wrong] == 0}] partition_orientation "upper row MX, lower R0; wrong: $wrong"

  # Columns west to east by bin, rows south to north, channels at most 12 um
  set widest 0.0
  set order_ok 1
  foreach row {0 1} {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 2]}]
      if {$gap < 0} {
        set order_ok 0
      }
      set widest [expr {max($widest, $gap)}]
    }
  }
  set lower_top [tcl::mathfunc::max {*}[lmap entry [dict get $rows 0] {lindex $entry 4}]]
  set upper_bottom [tcl::mathfunc::min {*}[lmap entry [dict get $rows 1] {lindex $entry 3}]]
  judge [expr {$order_ok && $upper_bottom > $lower_top}] partition_order "bins 0-3 south row and 4-7 north row, west to east"
  judge [expr {$widest <= 12.0}] channel_width [format "widest channel between partitions %.2f um (limit 12)" $widest]

  # Pins: in_* west half and out_* east half of the south edge, clk at its
  # centre; APB, reset and scan on the west edge.
  set center_x [expr {($die_x0 + $die_x1) / 2}]
  set misplaced {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [pin_place $bterm] edge along layer
    if {[layer_number $layer] > 7} {
      lappend high "$name $layer"
    }
    if {[string match in_* $name]} {
      set ok [expr {$edge eq "south" && $along < $center_x}]
    } elseif {[string match out_* $name]} {
      set ok [expr {$edge eq "south" && $along > $center_x}]
    } elseif {$name eq "clk"} {
      set ok [expr {$edge eq "south" && abs($along - $center_x) <= 2.0}]
    } else {
      set ok [expr {$edge eq "west"}]
    }
    if {!$ok} {
      lappend misplaced "$name $edge [format %.1f $along]"
    }
  }
  judge [expr {[llength $misplaced] == 0}] pin_sides "misplaced: [lrange $misplaced 0 4]"
  judge [expr {[llength $high] == 0}] pin_layers "above M7: [lrange $high 0 3]"

  set routing_top [scripted_top_layer top]
  judge [expr {$routing_top > 0 && $routing_top <= 7}] routing_layers "highest layer in the top's set_routing_layers: M$routing_top (limit M7)"
}

# SCAN
# Every flip-flop but the reset synchronizers' stages is a scan flop with its
# enable on scan_en (through buffers), and the chains run from each scan_in
# bit through scan flops to the scan_out bit of the same index.
proc through_buffers {net} {
  # The net that a buffer or inverter tree starting at net reaches, as a list
  set reached [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend reached [$out getNet]
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

set enable_port [$block findBTerm scan_en]
set enable_nets [expr {$enable_port eq "NULL" ? {} : [through_buffers [$enable_port getNet]]}]
set plain {}
set scan_flops {}
set enable_wrong {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      lappend enable_wrong [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    if {![string match *reset_sync* [$inst getName]]} {
      lappend plain "[$inst getName] $name"
    }
  }
}
judge [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan_swap "[llength $scan_flops] scan flops, plain flops off the synchronizers: [llength $plain] [lrange $plain 0 2]"
judge [expr {[llength $enable_wrong] == 0}] scan_enable "[llength $enable_wrong] scan flops not on scan_en: [lrange $enable_wrong 0 2]"

# Follow each chain from its scan_in pin, through buffers, flops and hardened
# blocks, to a scan_out pin.
proc next_sinks {net} {
  set sinks {}
  foreach reached [through_buffers $net] {
    foreach iterm [$reached getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend sinks [list flop [$iterm getInst]]
      } elseif {[$master isBlock] && $pin eq "scan_in"} {
        lappend sinks [list block [$iterm getInst]]
      }
    }
    foreach bterm [$reached getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
  }
  return $sinks
}

set chained 0
set chain_faults {}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
foreach input $scan_inputs {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set blocks 0
  set end ""
  while {1} {
    set sinks [next_sinks $net]
    if {[llength $sinks] != 1} {
      lappend chain_faults "$input branches or stops after $length flops ([llength $sinks] sinks)"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      incr blocks
      set net [[$object findITerm scan_out] getNet]
    }
    if {$net eq "NULL" || $length > 200000} {
      lappend chain_faults "$input breaks after $length flops"
      break
    }
  }
  set want [string map {scan_in scan_out} $input]
  if {$end ne "" && $end ne $want} {
    lappend chain_faults "$input ends at $end"
  }
  incr chained $length
  puts "chain $input -> $end: $length flops, $blocks hardened blocks"
}
judge [expr {[llength $chain_faults] == 0 && [llength $scan_inputs] > 0 && $chained == [llength $scan_flops]}] scan_chains \
  "$chained of [llength $scan_flops] scan flops on [llength $scan_inputs] chains; faults: [lrange $chain_faults 0 3]"

puts "floorplan check, $level at $stage: [expr {$checks - $failures - $opens}] passed, $opens open, $failures failed"
exit [expr {$failures ? 1 : 0}]
