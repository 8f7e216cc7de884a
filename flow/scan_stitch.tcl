# Orders flops for one chain in horizontal bands of band_um, snaking west and
# east so that each link stays short. With from_top the chain starts in the
# highest band. A chain must not end on the first stage of a synchronizer,
# since shift would then capture straight into an asynchronous crossing, so
# such a flop moves to the front.
proc snake_order {flops band_um from_top} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDefUnits])}]
  set entries {}
  foreach inst $flops {
    lassign [$inst getOrigin] x y
    set row [expr {$y / $band}]
    if {$from_top} {
      set row [expr {-$row}]
    }
    lappend entries [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
  set turns 0
  while {[string match "*first_stage*" [[lindex $ordered end] getName]] && $turns < [llength $ordered]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    incr turns
  }
  return $ordered
}

# Links the flops' scan inputs in order from head_net and returns the net of
# the last scan output.
proc stitch_flops {head_net ordered} {
  set block [ord::get_db_block]
  set previous $head_net
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_link"]
    }
    set previous [$output getNet]
  }
  return $previous
}

# Drives an output port from net through a buffer at its pin, in place
# of the constant that the netlist gives the port. The constant's cells go.
proc drive_scan_port {port_name net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_if_unloaded $driver
    }
  }
  set name [string map {[ _ ] {}} $port_name]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  # The buffer stands at the pin, so that the port sees one cell's edge
  # whatever the chain's length, and the wire from the last flop is repaired
  # inside the level.
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setOrigin $x $y
  $buffer setPlacementStatus PLACED
}

# The tie cell that held the scan inputs until stitching
proc remove_scan_tie {} {
  set block [ord::get_db_block]
  set tie_net [$block findNet scan_tie_low]
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan inputs left on the tie net after stitching"
  }
  odb::dbInst_destroy [$block findInst scan_tie_low_cell]
  odb::dbNet_destroy $tie_net
}
