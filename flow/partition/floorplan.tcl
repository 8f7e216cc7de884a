source [file dirname [info script]]/../setup.tcl
source $flow_dir/pins/place_pins.tcl
read_physical_libraries
read_verilog $::env(INPUT)
link_design vsu_partition

set db [ord::get_db]
set block [ord::get_db_block]

# AREA FROM THE NETLIST
# The flops are still plain here, so the growth of the scan swap is added up front.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [um [expr {[$twin getWidth] - [$master getWidth]}]] * [um [$master getHeight]]}]
  }
}
set utilization 0.62
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# MACROS AND THEIR CHANNELS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set vertex_buffers [macros_of fakeram7_64x256]
set triangle_buffers [macros_of fakeram_256x64]
set table_banks [macros_of fakeregfile_64x64]
if {[llength $vertex_buffers] != 2 || [llength $triangle_buffers] != 2 || [llength $table_banks] % 2} {
  error "expected two vertex buffers, two triangle buffers and table banks in pairs"
}
set vertex_master [[lindex $vertex_buffers 0] getMaster]
set triangle_master [[lindex $triangle_buffers 0] getMaster]
set bank_master [[lindex $table_banks 0] getMaster]

set row_height 0.27
set x_grid 0.432   ;# site 0.054 and M5 track 0.048 both divide it
set y_grid 2.16    ;# row 0.27 and M4 track 0.048 both divide it
set halo_x 1.08
set halo_y 0.54
set margin_x 0.432
set margin_y 0.54

# CHANNEL WIDTHS
# Each macro input that is not tied gets up to five hold buffers, placed in the
# channel that its pins face at about half density. The signals of a bank pair
# also leave their channel northward on M3 and M5, at half of those tracks, and
# that is the wider need there. Tied pins (the banks' write mask) stay in the
# channel with their tie cells.
set buffer_area [expr {[um [[$db findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
proc live_pins {insts inputs_only} {
  set most 0
  foreach inst $insts {
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || ($inputs_only && ![$iterm isInputSignal])} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
        incr count
      }
    }
    set most [expr {max($most, $count)}]
  }
  return $most
}
set tech [$db getTech]
set vertical_tracks [expr {1 / [um [[$tech findLayer M3] getPitch]] + 1 / [um [[$tech findLayer M5] getPitch]]}]
set vertex_channel [expr {2 * $halo_x + 5 * [live_pins $vertex_buffers 1] * $buffer_area / ([um [$vertex_master getHeight]] * 0.5)}]
set bank_hold [expr {2 * 5 * [live_pins $table_banks 1] * $buffer_area / ([um [$bank_master getHeight]] * 0.5)}]
set bank_escape [expr {2 * [live_pins $table_banks 0] / (0.5 * $vertical_tracks)}]
set bank_channel [expr {2 * $halo_x + max($bank_hold, $bank_escape)}]

# OUTLINE
# The height is the larger of two: a vertex buffer and a triangle buffer
# stacked under a band of port registers, and the height at which the unit
# comes out at 3.5:1. The unit is two rows of four with 10 um channels between
# the columns and around the edge, and a 40 um spine between the rows. The width
# then gives the target utilization, but never less than the ports need with
# their registers four deep along the spine edge, nor less than the macros and
# their channels need.
set port_band [expr {8 * $row_height}]
set triangle_offset [snap_up [expr {[um [$vertex_master getHeight]] + 2 * $halo_y}] $y_grid]
set stack_height [expr {$triangle_offset + [um [$triangle_master getHeight]] + $halo_y + $port_band}]
set unit_ratio 3.5
set unit_channel 10.0
set unit_spine 40.0
set a [expr {2 * $unit_ratio}]
set b [expr {$unit_ratio * ($unit_spine + 2 * $unit_channel) - 5 * $unit_channel}]
set unit_height [expr {(-$b + sqrt($b * $b + 4 * $a * 4 * $core_area)) / (2 * $a)}]

set port_count [llength [$block getBTerms]]
set register_pitch [expr {[um [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]] / 4.0}]
set edge_width [expr {$port_count * $register_pitch}]
set bank_pairs [expr {[llength $table_banks] / 2}]
set macro_width [expr {2 * [um [$vertex_master getWidth]] + 2 * $vertex_channel + [llength $table_banks] * [um [$bank_master getWidth]] + $bank_pairs * $bank_channel + ($bank_pairs - 1) * 2 * $halo_x}]

set core_height [snap_up [expr {max($stack_height, $unit_height)}] $row_height]
set core_width [snap_up [expr {max($edge_width, $macro_width, $core_area / $core_height)}] $x_grid]
set core_height [snap_up [expr {max($core_height, $core_area / $core_width)}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2 (scan growth %.0f), macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $scan_growth $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: %d ports need %.1f um, macros and channels %.1f um, buffer stack %.1f um, unit at 3.5:1 %.1f um" \
  $port_count $edge_width $macro_width $stack_height $unit_height]
puts [format "channels: vertex buffers %.1f um, bank pairs %.1f um (hold buffers %.1f, escape %.1f)" \
  $vertex_channel $bank_channel $bank_hold $bank_escape]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# All macro pins sit on the west edge (M4), so macros west of the centre are
# mirrored (MY) to face east. Each end holds one ping-pong side: the vertex
# buffer on the outer (south) edge, the triangle buffer above it.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set vertex_width [um [$vertex_master getWidth]]
set triangle_width [um [$triangle_master getWidth]]
set triangle_y [expr {$core_bottom + $triangle_offset}]
set east_vertex_x [expr {floor(($core_right - $vertex_width) / $x_grid) * $x_grid}]
set east_triangle_x [expr {floor(($core_right - $triangle_width) / $x_grid) * $x_grid}]
place_at [lindex $vertex_buffers 0] $core_left $core_bottom MY
place_at [lindex $triangle_buffers 0] $core_left $triangle_y MY
place_at [lindex $vertex_buffers 1] $east_vertex_x $core_bottom R0
place_at [lindex $triangle_buffers 1] $east_triangle_x $triangle_y R0

# Table banks along the south edge in facing pairs, pins into the channel
# between the two banks of a pair, backs of neighbouring pairs a halo apart.
# Space left over goes to the channels that pins face, in proportion to the
# live pins that each one serves. A vertex buffer's 512 data pins stand at
# every M4 track, so its channel gets more than a bank pair's.
set bank_width [um [$bank_master getWidth]]
set span_left [expr {$core_left + $vertex_width}]
set span_right $east_vertex_x
set fixed [expr {2 * $vertex_channel + $bank_pairs * $bank_channel + ($bank_pairs - 1) * 2 * $halo_x + [llength $table_banks] * $bank_width}]
set vertex_pins [live_pins $vertex_buffers 0]
set pair_pins [expr {2 * [live_pins $table_banks 0]}]
set spare [expr {($span_right - $span_left) - $fixed}]
set pin_total [expr {2 * $vertex_pins + $bank_pairs * $pair_pins}]
set vertex_spare [expr {$spare * $vertex_pins / double($pin_total)}]
set pair_spare [expr {$spare * $pair_pins / double($pin_total)}]
puts [format "channels: %.1f um spare, %.1f um to each vertex buffer (%d pins), %.1f um to each bank pair (%d pins)" \
  $spare $vertex_spare $vertex_pins $pair_spare $pair_pins]
# The banks stand two placement grids above the core's south edge, over the
# corridor described below.
set corridor_height [expr {2 * $y_grid}]
set bank_bottom [expr {$core_bottom + $corridor_height}]
set x [expr {$span_left + $vertex_channel + $vertex_spare}]
for {set pair 0} {$pair < $bank_pairs} {incr pair} {
  set west_x [expr {floor($x / $x_grid) * $x_grid}]
  set east_x [snap_up [expr {$west_x + $bank_width + $bank_channel + $pair_spare}] $x_grid]
  place_at [lindex $table_banks [expr {2 * $pair}]] $west_x $bank_bottom MY
  place_at [lindex $table_banks [expr {2 * $pair + 1}]] $east_x $bank_bottom R0
  set x [expr {$east_x + $bank_width + 2 * $halo_x}]
}
set bank_top [expr {$bank_bottom + [um [$bank_master getHeight]]}]
set first_bank [lindex [lsort -real [lmap bank $table_banks {um [[$bank getBBox] xMin]}]] 0]
set last_bank [lindex [lsort -real [lmap bank $table_banks {um [[$bank getBBox] xMax]}]] end]

# CORRIDOR UNDER THE BANKS
# Long nets between the two ends of the partition, among them the vertex
# buffers' write data, take the shortest way under the banks along the core's
# south edge. With the banks on that edge only the die's margin was left
# there: global routing overflowed along it in every run, and the router's
# shorts lay where it met the banks' pin corners. The rows under each bank
# and its halos are taken out, so that the corridor holds no cells and its
# M2 and M4 tracks are free for those wires. With one placement grid the
# corridor was still the tightest area of the global routes; with two it was
# not (runs/partition_bank_corridor.rst).
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set name [$row getName]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {max(0, ($x0 - $row_x0) / $site_width)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $site_width)) * $site_width}]
    set east_sites [expr {($row_x1 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
  return $cut
}
set corridor_rows 0
foreach bank $table_banks {
  set box [$bank getBBox]
  incr corridor_rows [cut_rows_in [expr {[um [$box xMin]] - $halo_x}] $core_bottom [expr {[um [$box xMax]] + $halo_x}] [um [$box yMin]]]
}
puts [format "corridor: %.2f um under the banks, %d row segments cut" [expr {$bank_bottom - $core_bottom}] $corridor_rows]

# CHANNEL MOUTHS
# Every wire of a pin channel leaves it northward past the tops of the banks,
# since the macros close M2 to M4, and most turn at the banks' top corners
# toward the probe logic. Partial blockages hold the cell density low in a
# band over the whole row of banks, and in each vertex buffer's channel up to
# the buffer's top, so that these wires find free tracks there. The placement
# stage removes them after global placement, because the endcaps of the rows
# cut by the macros lie in them and legalization would fail on those.
set mouth_depth 5.4
set mouth_density 40
partial_blockage [expr {$first_bank - $halo_x}] $bank_top [expr {$last_bank + $halo_x}] [expr {$bank_top + $mouth_depth}] $mouth_density

# In the vertex buffer's channel the band starts above its read-data pins, at
# the foot of its write-data pins, whose wires fill the channel's upper part.
set read_top 0
foreach mterm [$vertex_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set read_top [expr {max($read_top, [um [[$mterm getBBox] yMax]])}]
  }
}
set pocket_bottom [expr {$core_bottom + $read_top + $halo_y}]
set vertex_top [expr {$core_bottom + [um [$vertex_master getHeight]]}]
partial_blockage [expr {$span_left + $halo_x}] $pocket_bottom [expr {$first_bank - $halo_x}] [expr {$vertex_top + $mouth_depth}] $mouth_density
partial_blockage [expr {$last_bank + $halo_x}] $pocket_bottom [expr {$span_right - $halo_x}] [expr {$vertex_top + $mouth_depth}] $mouth_density

# ROWS, TAPS AND KEEP-OUTS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# PINS
# All ports face the spine (north in R0), grouped by interface in the order of
# the data flow: input triangles and credits west of the clock, the drain east.
set west_ports {}
foreach base {scan_in scan_en rst_n tri_credit tri_end tri_valid tri_index} {
  lappend west_ports {*}[port_bits $base]
}
set east_ports {}
foreach base {drn_grant drn_credit drn_request drn_request_end drn_valid drn_last drn_data evt_close evt_stall scan_out} {
  lappend east_ports {*}[port_bits $base]
}
set listed [concat $west_ports $east_ports clk]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $listed} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
set center [snap_to_track M5 [expr {$die_width / 2.0}] x]
set pin_gap 1.0
place_pin_row $west_ports M5 north [expr {$core_left + $pin_gap}] [expr {$center - $pin_gap}]
place_pin -pin_name clk -layer M5 -location [list $center $die_height] -force_to_die_boundary
place_pin_row $east_ports M5 north [expr {$center + $pin_gap}] [expr {$core_right - $pin_gap}]

write_db $::env(BUILD_DIR)/floorplan_macros.odb

source $flow_dir/scan_swap.tcl
source $flow_dir/partition/pdn.tcl
write_db $::env(OUTPUT)
