source [file dirname [info script]]/../setup.tcl
source $flow_dir/pins/place_pins.tcl
read_physical_libraries
read_verilog $::env(INPUT)
link_design vsu_top

set db [ord::get_db]
set block [ord::get_db_block]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsu_partition"} {
    if {![regexp {_([0-9]+)$} [$inst getName] -> bin]} {
      error "partition [$inst getName] has no bin number in its name"
    }
    dict set partitions $bin $inst
  }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  error "expected partitions for bins 0 to 7, found [dict keys $partitions]"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# SPINE
# The spine carries the broadcast to the partitions' inputs and two merger
# chains as wide as their outputs, across the whole row. Its height holds these
# wires on the horizontal layers M4 and M6 at half of their tracks.
set inputs 0
set outputs 0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [regexp {^(clk|rst_n|scan_)} [$mterm getName]]} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    incr inputs
  } else {
    incr outputs
  }
}
set spine_wires [expr {$inputs + 2 * $outputs}]
set tech [$db getTech]
set tracks_per_um [expr {1 / [um [[$tech findLayer M4] getPitch]] + 1 / [um [[$tech findLayer M6] getPitch]]}]
set row_height 0.27
set spine [snap_up [expr {$spine_wires / (0.5 * $tracks_per_um)}] [expr {8 * $row_height}]]

# OUTLINE
# Two rows of four partitions, the upper row mirrored so that both rows face
# the spine, with 10 um channels between columns and around the edge.
set channel 10.368   ;# 24 times 0.432, on the site and M5 grid
set x_grid 0.432
set y_grid 2.16
set column_pitch [snap_up [expr {$partition_width + $channel}] $x_grid]
set die_width [expr {$channel + 4 * $column_pitch}]
set lower_y [snap_up $channel $y_grid]
set upper_y [snap_up [expr {$lower_y + $partition_height + $spine}] $y_grid]
set die_height [snap_up [expr {$upper_y + $partition_height + $channel}] $y_grid]
puts [format "outline: %.2f x %.2f um (%.2f:1), partitions %.2f x %.2f um, spine %.2f um for %d wires, channels %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height \
  [expr {$upper_y - $lower_y - $partition_height}] $spine_wires $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# Bin k sits in column k mod 4 and row k div 4, the lower row west to east.
dict for {bin inst} $partitions {
  set x [expr {$channel + ($bin % 4) * $column_pitch}]
  if {$bin < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stay only in the spine, the channels and the edge.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

# PINS
# The wide ports on M7 at the south edge in the order of the pin files, input
# bits under the two western partitions and output bits under the two eastern
# ones, the clock in the middle of the centre channel. APB, reset and scan on M6
# at the west end of the spine.
set center_x [expr {$die_width / 2.0}]
set west_end [expr {$channel + 1.0}]
set east_end [expr {$die_width - $channel - 1.0}]
place_pin_row [read_pin_order $flow_dir/pins/vsu_top.in.txt] M7 south $west_end [expr {$center_x - $channel / 2 - 1.0}]
place_pin -pin_name clk -layer M7 -location [list [snap_to_track M7 $center_x x] 0] -force_to_die_boundary
place_pin_row [read_pin_order $flow_dir/pins/vsu_top.out.txt] M7 south [expr {$center_x + $channel / 2 + 1.0}] $east_end

set west_ports {}
foreach base {rst_n scan_en scan_in scan_out pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr} {
  lappend west_ports {*}[port_bits $base]
}
set spine_bottom [expr {$lower_y + $partition_height}]
place_pin_row $west_ports M6 west [expr {$spine_bottom + 1.0}] [expr {$upper_y - 1.0}]

set placed [concat $west_ports clk [read_pin_order $flow_dir/pins/vsu_top.in.txt] [read_pin_order $flow_dir/pins/vsu_top.out.txt]]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# SPINE EDGES
# Every partition port lands on M5 along the spine edge, two to four pins a
# micron, and turns there onto the spine's horizontal layers. Partial
# blockages keep the cell density low in a band along both edges of the
# spine, so that these turns find free tracks. The placement stage removes
# them after global placement, as the endcaps of the spine's rows lie in them.
set edge_band 2.16
set edge_density 30
partial_blockage 0 $spine_bottom $die_width [expr {$spine_bottom + $edge_band}] $edge_density
partial_blockage 0 [expr {$upper_y - $edge_band}] $die_width $upper_y $edge_density

write_db $::env(BUILD_DIR)/floorplan_partitions.odb

source $flow_dir/scan_swap.tcl

# PORT REGISTERS
# The wide ports' pins lie at the south edge, below the lower row, while their
# logic sits in the spine, and no buffer fits over a partition. Each register
# that drives a south output pin through at most two gates, or that an input
# pin reaches through at most three, goes with those gates into a region in the
# strip below the lower row, under its own half of the edge. The long wire to
# the spine then runs in a register-to-register cycle, where a full period is
# free, and the port budget covers only the short way to the pin.
proc port_cone {bterm} {
  set cone {}
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst isBlock] || $inst in $cone} {
        continue
      }
      lappend cone $inst
      if {![[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# The same for an input pin: the gates that it reaches through at most three
# levels, and the registers at their end. Synthesis gives out_ready three
# levels to some of the head's bank bits, which then stood in the spine and
# missed setup by 71 ps on global routes.
proc port_input_cone {bterm} {
  set cone {}
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock] || $inst in $cone} {
          continue
        }
        lappend cone $inst
        if {![[$inst getMaster] isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

proc port_region {name x0 x1 ports} {
  global block lower_y
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($lower_y * $dbu)}]
  set members {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend members {*}[port_input_cone $bterm]
    } else {
      lappend members {*}[port_cone $bterm]
    }
  }
  # A synchronizer's stages stay together.
  foreach inst $members {
    if {[regexp {^(u_reset_sync_[a-z_]+)\.} [$inst getName] -> prefix]} {
      foreach stage [$block getInsts] {
        if {[string match "$prefix.*" [$stage getName]]} {
          lappend members $stage
        }
      }
    }
  }
  set count 0
  foreach inst [lsort -unique $members] {
    if {[$inst getRegion] eq "NULL"} {
      $region addInst $inst
      incr count
    }
  }
  puts "port region $name: $count cells"
}

port_region input_ports $west_end [expr {$center_x - $channel / 2 - 1.0}] [concat in_ready in_valid [port_bits in_data]]
port_region output_ports [expr {$center_x + $channel / 2 + 1.0}] $east_end [concat out_valid out_ready out_last [port_bits out_data]]

source $flow_dir/top/pdn.tcl
write_db $::env(OUTPUT)
