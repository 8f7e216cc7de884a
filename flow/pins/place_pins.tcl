proc read_pin_order {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# Every bit of a bus, lowest index first
proc port_bits {base} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [string match "$base\\\[*\\\]" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc snap_to_track {layer_name coordinate_um axis} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($coordinate_um * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spreads ports evenly over a stretch of one die edge, in list order (west to
# east, or south to north), each on a track of its layer.
proc place_pin_row {names layer edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set axis [expr {$edge in {south north} ? "x" : "y"}]
  set last -1.0
  for {set i 0} {$i < $count} {incr i} {
    set along [snap_to_track $layer [expr {$from + $i * $step}] $axis]
    if {$along <= $last} {
      error "pins on $layer at $edge are closer than its track pitch near $along um"
    }
    set last $along
    switch $edge {
      south {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
      west {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
  }
}
