set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# ROOT AND TAPS
# The main clock's port is the source of the clock named clk. Its loads on
# hardened blocks are the partitions' clock pins, and all other loads are
# the top's own sinks.
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clock_net [$clock_port getNet]
set partition_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "expected eight partition clock pins on [$clock_net getName], found [llength $partition_pins]"
}

# OUTLINE FROM THE PARTITIONS
# Columns are the partitions' centres in x, rows lie on either side of the
# spine. The H-tree nodes sit on the spine's middle line.
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set centres {}
foreach iterm $partition_pins {
  lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
  lappend centres [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
set middle_y [expr {[tcl::mathop::+ {*}[lmap {x y} $centres {set y}]] / 8.0}]
set lower_top 0
set upper_bottom 1e9
set column_x {}
foreach iterm $partition_pins {
  lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
  if {$y0 < $middle_y} {
    set lower_top [expr {max($lower_top, $y1)}]
  } else {
    set upper_bottom [expr {min($upper_bottom, $y0)}]
  }
  lappend column_x [format %.3f [expr {($x0 + $x1) / 2}]]
}
set column_x [lsort -real -unique $column_x]
if {[llength $column_x] != 4} {
  error "expected four partition columns, found [llength $column_x]"
}
set spine_y [expr {($lower_top + $upper_bottom) / 2}]
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set quarter_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]

proc column_of {x} {
  global column_x
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  return $best
}

# BUFFER PLACES
# Each buffer goes on the site nearest to its node, in the row's own
# orientation, and is fixed there before the standard cells are legalized
# around it. Buffers that share a node stand 2.16 um apart along the spine.
# The column nodes lie four rows below the spine's middle, because the
# repeaters stand over the two inner columns.
set htree_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pair_offset 1.08
set column_row_y [expr {$spine_y - 1.08}]
set htree_cells {}
set htree_nets {}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# Tap cells and buffers already placed are fixed, and a buffer that lands on
# one moves to the nearest sites that are free with one site to spare on
# either side, as the placement padding asks.
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_site {y x width site_width} {
  global fixed_spans
  set spans [expr {[dict exists $fixed_spans $y] ? [dict get $fixed_spans $y] : {}}]
  for {set step 0} {$step < 200} {incr step} {
    set candidate [expr {$x + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    set free 1
    foreach span $spans {
      lassign $span x0 x1
      if {$candidate < $x1 + $site_width && $candidate + $width > $x0 - $site_width} {
        set free 0
        break
      }
    }
    if {$free} {
      return $candidate
    }
  }
  error "no free sites near [expr {double($x) / [[ord::get_db_block] getDefUnits]}] um in the row at y [expr {double($y) / [[ord::get_db_block] getDefUnits]}] um"
}

proc htree_buffer {name x y input output} {
  global block dbu htree_master htree_cells fixed_spans
  set width [$htree_master getWidth]
  set x_dbu [expr {round($x * $dbu - $width / 2.0)}]
  set y_dbu [expr {round($y * $dbu)}]
  set row [row_at $x_dbu $y_dbu]
  if {$row eq "NULL"} {
    error "no row under H-tree node $name at [format {%.2f %.2f} $x $y]"
  }
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x_dbu [expr {$origin_x + round(($x_dbu - $origin_x) / double($site_width)) * $site_width}]
  set y_dbu [lindex [$row getOrigin] 1]
  set x_dbu [free_site $y_dbu $x_dbu $width $site_width]
  set inst [odb::dbInst_create $block $htree_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  dict lappend fixed_spans $y_dbu [list $x_dbu [expr {$x_dbu + $width}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend htree_cells $inst
  return $inst
}

proc htree_net {name} {
  global block htree_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lappend htree_nets $net
  return $net
}

# TRUNK
# The root buffer stands beside the pin in the strip below the lower row, and
# the trunk runs north over the centre channel to the spine's middle.
foreach iterm $partition_pins {
  $iterm disconnect
}
foreach iterm $top_sinks {
  $iterm disconnect
}
lassign [box_um [$clock_port getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
set root_y [expr {$pin_y1 + 1.08}]
set trunk [htree_net htree_trunk]
htree_buffer htree_root [expr {($pin_x0 + $pin_x1) / 2}] $root_y $clock_net $trunk

# SPINE
# Each half of the spine is one 109 um run to a repeater over the column
# next to the centre, and a second run back out to the quarter point. Every
# run from the quarter points to the column nodes has the same length, so
# each branch passes five buffers and the same wire.
foreach side {west east} sign {-1 1} half {0 1} {
  set to_repeater [htree_net htree_spine_$side]
  htree_buffer htree_centre_$side [expr {$centre_x + $sign * $pair_offset}] $spine_y $trunk $to_repeater
  set repeater_x [expr {$centre_x + $sign * abs([lindex $quarter_x $half] - $centre_x) / 2}]
  set to_quarter [htree_net htree_half_$side]
  htree_buffer htree_repeater_$side $repeater_x $spine_y $to_repeater $to_quarter
  foreach column [expr {$half == 0 ? {0 1} : {2 3}}] outward {-1 1} {
    dict set column_nets $column [htree_net htree_column_$column]
    htree_buffer htree_to_column_$column [expr {[lindex $quarter_x $half] + $outward * $pair_offset}] $spine_y \
      $to_quarter [dict get $column_nets $column]
  }
}

# TAPS
# At each column node one buffer drives the drop to each partition's clock
# pin, the lower partition's west of the node and the upper one's east of
# it. Two more drive the trees of the top's own sinks of that column, one
# for its registers and one for its clock gates, so that the two kinds can be
# delayed apart to meet the partitions' registers.
set tap_offsets {-3.24 0 3.24}
set partition_taps {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set column [column_of [expr {($x0 + $x1) / 2}]]
  set side [expr {$y0 < $spine_y ? 0 : 2}]
  set net [htree_net htree_tap_[$inst getName]]
  htree_buffer htree_drive_[$inst getName] [expr {[lindex $column_x $column] + [lindex $tap_offsets $side]}] $column_row_y \
    [dict get $column_nets $column] $net
  $iterm connect $net
  dict set partition_taps [$inst getName] $net
}
set top_taps {}
set gates_taps {}
for {set column 0} {$column < 4} {incr column} {
  foreach kind {top gates} offset {-1.08 1.08} {
    set net [odb::dbNet_create $block htree_tap_${kind}_$column]
    $net setSigType CLOCK
    htree_buffer htree_drive_${kind}_$column [expr {[lindex $column_x $column] + $offset}] $column_row_y \
      [dict get $column_nets $column] $net
    lappend ${kind}_taps $net
  }
}

# The port registers in the strip below the lower row are fed from the foot
# of the trunk, since a tree from the spine would have to cross a partition
# to reach them. Their taps stand beside the root buffer.
set south_y 1e9
foreach iterm $partition_pins {
  set south_y [expr {min($south_y, [um [[[$iterm getInst] getBBox] yMin]])}]
}
foreach kind {top gates} offset {-2.16 2.16} {
  set net [odb::dbNet_create $block htree_tap_south_$kind]
  $net setSigType CLOCK
  htree_buffer htree_drive_south_$kind [expr {($pin_x0 + $pin_x1) / 2 + $offset}] $root_y $trunk $net
  dict set south_taps $kind $net
}

# The other sinks go to the taps of their nearest column. A clock gate goes
# where most of its registers are, since its tree reaches them from there.
foreach iterm $top_sinks {
  lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "top"}]
  if {$kind eq "gates"} {
    set registers [register_clock_pins [[[$iterm getInst] findITerm GCLK] getNet]]
    set below 0
    set xs {}
    foreach pin $registers {
      lassign [box_um [[$block findInst [lindex [split $pin /] 0]] getBBox]] rx0 ry0 rx1 ry1
      incr below [expr {$ry1 < $south_y}]
      lappend xs [expr {($rx0 + $rx1) / 2}]
    }
    if {[llength $registers]} {
      set y1 [expr {2 * $below > [llength $registers] ? -1.0 : 1e9}]
      set x0 [mean $xs]
      set x1 $x0
    }
  }
  if {$y1 < $south_y} {
    $iterm connect [dict get $south_taps $kind]
  } else {
    $iterm connect [lindex [set ${kind}_taps] [column_of [expr {($x0 + $x1) / 2}]]]
  }
}
foreach net [concat $top_taps $gates_taps [dict values $south_taps]] {
  puts "[$net getName]: [llength [$net getITerms]] pins"
}
puts [format "H-tree: centre %.2f, quarters %.2f %.2f, columns %s, spine middle %.2f um, %d buffers" \
  $centre_x {*}$quarter_x [join [lmap x $column_x {format %.2f $x}]] $spine_y [llength $htree_cells]]

# ROUTING OF THE TREE
# The tree keeps to M6 and M7, in the corridors that the power grid leaves
# free, with double width and spacing: the long runs lie on M7 up the centre
# channel and to the partitions' pins and on M6 along the spine, and the
# short jogs between a node's buffers take the other layer. The tree's cells
# and nets are kept as built by every later step.
global_connect
create_ndr -name htree_rule -width *2 -spacing *2
foreach net $htree_nets {
  assign_ndr -ndr htree_rule -net [$net getName]
}
set_net_routing -layers M6-M7 [lmap net $htree_nets {$net getName}]
set_dont_touch [concat [lmap inst $htree_cells {$inst getName}] [lmap net $htree_nets {$net getName}]]
