# Register clock pins on the output of a gate, before the tree is built
proc gated_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc place_at_centre {inst sinks} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLONES OF LARGE CLOCK GATES
# A gate is clocked ahead of its registers by the depth of the tree below it,
# and its enable path loses that much. The top's output FIFO head gate, ahead
# of 256 registers along the output pins, was clocked 270 ps before them. A
# gate with more than twice size registers is split into clones of at most
# size, cut in order along the longer side of the registers' spread. Every
# clone takes the gate's clock, enable and test enable, and stands at the
# centre of its registers.
proc clone_large_gates {size} {
  set block [ord::get_db_block]
  foreach gate [clock_gates] {
    set sinks {}
    foreach iterm [gated_sinks $gate] {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [$box xCenter] [$box yCenter] $iterm]
    }
    if {[llength $sinks] <= 2 * $size} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set gated_net [[$gate findITerm GCLK] getNet]
    set clones [expr {([llength $sinks] + $size - 1) / $size}]
    for {set clone 1} {$clone < $clones} {incr clone} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$clone"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$clone"]
      [$copy findITerm GCLK] connect $net
      set first [expr {$clone * [llength $sinks] / $clones}]
      set last [expr {($clone + 1) * [llength $sinks] / $clones - 1}]
      set group [lrange $sinks $first $last]
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $copy $group
    }
    place_at_centre $gate [lrange $sinks 0 [expr {[llength $sinks] / $clones - 1}]]
    puts "[$gate getName]: [llength $sinks] registers on $clones gates"
  }
}

# Synthesis gives every gate the smallest cell. On the top's head gate it took
# 135 ps to drive its tree at a 274 ps slew, so a gate with a tree of its own
# gets a stronger cell, of the threshold voltage vt (R or L).
proc strengthen_gates {vt} {
  foreach gate [clock_gates] {
    set count [llength [gated_sinks $gate]]
    if {$count >= 16} {
      $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
    } elseif {$count > 1} {
      $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_$vt]
    }
  }
}

# REGIONS
# The port registers stand in regions along the south edge, and the placer
# keeps every other cell out of a region. Their clock gates, the tree
# builder's buffers and the delay chains were thrown out of the strip, across
# a partition or into a channel. Such a cell joins the region that holds most
# of its loads, a pass at a time, so that whole chains follow. Data cells
# keep to the regions that the floorplan gave them.
proc join_load_regions {} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || !([string match ICG* [[$inst getMaster] getName]] || \
          [string match clkbuf_* [$inst getName]] || [string match htree_delay_* [$inst getName]])} {
        continue
      }
      set regions {}
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            set region [[$load getInst] getRegion]
            if {$region ne "NULL"} {
              dict incr regions [$region getName]
            }
          }
        }
      }
      dict for {name count} $regions {
        if {2 * $count > $loads} {
          [$block findRegion $name] addInst $inst
          incr added
        }
      }
    }
    incr joined $added
    if {!$added} {
      break
    }
  }
  puts "cells joined to the regions of their loads: $joined"
}

# REGIONS LIFTED
# New cells from the tree builder and from repair never go inside a region,
# and land in the channel mouths beside the pin strip. These take the regions
# off while such cells are made and draw them again, with the same boxes and
# members, found again by name.
proc lift_regions {} {
  set lifted {}
  foreach region [[ord::get_db_block] getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend lifted [list [$region getName] [$region getRegionType] $boxes [lmap inst [$region getRegionInsts] {$inst getName}]]
    odb::dbRegion_destroy $region
  }
  return $lifted
}

proc restore_regions {lifted} {
  set block [ord::get_db_block]
  foreach entry $lifted {
    lassign $entry name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    # A member that repair has removed meanwhile is passed over.
    foreach name $members {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $region addInst $inst
      }
    }
  }
}
