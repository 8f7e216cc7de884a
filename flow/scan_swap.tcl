set db [ord::get_db]
set block [ord::get_db_block]

# TIE AND ENABLE NETS
# Scan inputs hang on one tie cell until the chain is stitched by location
# after global placement.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_low_cell]
[$tie findITerm L] connect $tie_net

# FLOP SWAP
# Each DFFHQNx1-3 becomes the SDFH of the same drive and threshold voltage.
# The instance is rebuilt under its own name, since the masters differ in pins.
# Clock gates that synthesis inferred have their test pin tied low. They take
# scan_en instead, so that every gated register shifts.
set swapped 0
set clock_gates 0
set loose_ties {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    if {[string match ICG* $master_name]} {
      set test_pin [$inst findITerm SE]
      set test_net [$test_pin getNet]
      if {$test_net ne $scan_enable_net} {
        $test_pin disconnect
        $test_pin connect $scan_enable_net
        incr clock_gates
        lappend loose_ties $test_net
      }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
foreach net [lsort -unique $loose_ties] {
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    remove_if_unloaded [[$net getFirstOutput] getInst]
  }
}
puts "scan swap: $swapped flops replaced, $clock_gates clock gates moved to scan_en, [llength $kept] flops kept off the chain"
foreach entry $kept {
  puts "  kept: $entry"
}
if {$swapped == 0} {
  error "no DFFHQN flop found to swap"
}

