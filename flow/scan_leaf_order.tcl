# The flops of one stitched chain segment, in order, from the net that feeds
# the first scan input. A link may pass through buffers of the electrical and
# timing repair, which are returned in link_buffers. The walk stops at a net
# that reaches no scan input.
proc chain_segment {head_net link_buffers_var} {
  upvar $link_buffers_var link_buffers
  set flops {}
  set net $head_net
  while {1} {
    set inputs {}
    set pending [list $net]
    set passed {}
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend inputs $iterm
        } elseif {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
            lappend passed $inst
          }
        }
      }
    }
    if {[llength $inputs] > 1} {
      error "scan link [$net getName] reaches [llength $inputs] scan inputs"
    }
    foreach inst $passed {
      if {![string match *scan_out*_buffer [$inst getName]]} {
        lappend link_buffers $inst
      }
    }
    if {![llength $inputs]} {
      return $flops
    }
    set flop [[lindex $inputs 0] getInst]
    if {$flop in $flops} {
      error "scan chain loops at [$flop getName]"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# Orders flops so that those on one clock leaf net follow each other. In
# shift mode a link between two leaves sees their skew under OCV and needs
# hold buffers, while a link inside one leaf does not. Leaves are taken
# nearest first from start, and flops within a leaf nearest first, in um.
proc leaf_order {flops start} {
  set dbu [[ord::get_db_block] getDefUnits]
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  lassign $start x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set ordered {}
  while {[dict size $leaves]} {
    set best {}
    set best_distance {}
    dict for {leaf members} $leaves {
      set sum_x 0
      set sum_y 0
      foreach flop $members {
        lassign [$flop getOrigin] fx fy
        incr sum_x $fx
        incr sum_y $fy
      }
      set count [llength $members]
      set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $members]} {
      set index 0
      set nearest {}
      set nearest_index 0
      foreach flop $members {
        lassign [$flop getOrigin] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set nearest_index $index
        }
        incr index
      }
      set flop [lindex $members $nearest_index]
      set members [lreplace $members $nearest_index $nearest_index]
      lappend ordered $flop
      lassign [$flop getOrigin] x y
    }
  }
  set turns 0
  while {[string match "*first_stage*" [[lindex $ordered end] getName]] && $turns < [llength $ordered]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    incr turns
  }
  return $ordered
}

# Stitches a segment again in leaf order. The segment keeps its flops, its
# head net and the cell that its last link drives, and the buffers of the
# old links go once they drive nothing. The nets of the new links are added
# to scan_link_nets. Returns the segment's length and its number of leaf changes
# before and after.
proc restitch_by_leaf {head_net start} {
  set link_buffers {}
  set flops [chain_segment $head_net link_buffers]
  if {![llength $flops]} {
    error "no scan flops after [$head_net getName]"
  }
  set first_input [[lindex $flops 0] findITerm SI]
  set head [$first_input getNet]
  set tail_loads {}
  set pending [list [[[lindex $flops end] findITerm QN] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *scan_out*_buffer [$inst getName]]} {
        lappend tail_loads $iterm
      } elseif {$inst in $link_buffers} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $tail_loads] != 1} {
    error "segment after [$head_net getName] ends on [llength $tail_loads] scan-out buffers"
  }
  set changes_before [leaf_changes $flops]

  set ordered [leaf_order $flops $start]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $ordered {
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_link"]
    }
    [$flop findITerm SI] connect $previous
    set previous [$output getNet]
  }
  set tail [lindex $tail_loads 0]
  $tail disconnect
  $tail connect $previous

  set removed 1
  while {$removed} {
    set removed 0
    foreach inst $link_buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount] > 0)} {
        continue
      }
      set link_buffers [lsearch -all -inline -not -exact $link_buffers $inst]
      if {$output ne "NULL"} {
        [$inst findITerm Y] disconnect
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      set removed 1
      break
    }
  }
  set ::scan_link_nets [concat $::scan_link_nets [lmap flop $ordered {[$flop findITerm QN] getNet}]]
  return [list [llength $ordered] $changes_before [leaf_changes $ordered]]
}

proc leaf_changes {flops} {
  set changes 0
  set last {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$last ne "" && $leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return $changes
}
