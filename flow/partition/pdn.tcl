# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# M1 rails with M2 followpins on them, and M5 straps over the whole partition,
# which are also the supply pins that the top joins from M6. The top's drop
# check feeds each partition's current into its pins, and on 0.12 um straps
# most of the top's drop lay on them. The stacks from M2 keep one column of
# vias, because stacks as wide as the straps took M3 and M4 tracks.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1

# MACRO GRID
# The macros' supply pins are M4 bars across their full width; the M5 straps
# crossing them are joined by vias.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} -halo {1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

# PIN EDGES
# The macros' LEFs draw their M4 supply bars 24 nm from their M4 signal pins,
# and the macros ship no layout. A supply via within 80 nm of a macro's pin
# edge stood 37 nm from the router's wire ends on the pins (M4.S.2 at the
# top, on a macro whose edge met a strap). V4 blockages over the pin edges
# keep the vias out while the grid is built.
set block [ord::get_db_block]
set pin_edge_depth [expr {round(0.08 * [$block getDefUnits])}]
set pin_edge_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [lindex [$iterm getAvgXY] 1]
    }
  }
  if {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] < ([$box xMin] + [$box xMax]) / 2} {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + $pin_edge_depth}]
  } else {
    set x0 [expr {[$box xMax] - $pin_edge_depth}]
    set x1 [$box xMax]
  }
  lappend pin_edge_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V4] $x0 [$box yMin] $x1 [$box yMax]]
}

pdngen
foreach blockage $pin_edge_blockages {
  odb::dbObstruction_destroy $blockage
}

# MACRO VIA PADS
# The vias onto the macros' supply bars get an M4 pad as tall as the bar, 96 nm.
# The macros have no layout, so in the GDS the pad stands alone, and the deck
# refuses an M4 shape whose height is an even multiple of 24 nm (M4.W.3). Each
# such via is drawn again with a pad of the minimum width, 24 nm, which also
# keeps to the layer's width table and stays inside the bar.
set pad_half_height [expr {round(0.012 * [$block getDefUnits])}]
set m4 [[ord::get_db_tech] findLayer M4]
set short_pads [dict create]
foreach via [$block getVias] {
  set tall 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4 && [$box getDY] > 2 * $pad_half_height} {
      set tall 1
    }
  }
  if {!$tall} {
    continue
  }
  set short [odb::dbVia_create $block [$via getName]_pad24]
  foreach box [$via getBoxes] {
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$box getTechLayer] eq $m4} {
      set y0 [expr {-$pad_half_height}]
      set y1 $pad_half_height
    }
    odb::dbBox_create $short [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1
  }
  dict set short_pads [$via getName] $short
}
set redrawn 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$sbox getBlockVia] getName]
      if {![dict exists $short_pads $name]} {
        continue
      }
      lassign [$sbox getViaXY] x y
      odb::dbSBox_create $swire [dict get $short_pads $name] $x $y [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr redrawn
    }
  }
}
puts "macro supply vias drawn with 24 nm pads: $redrawn"

check_power_grid -net VDD
check_power_grid -net VSS
