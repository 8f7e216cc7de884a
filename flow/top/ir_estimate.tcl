source [file dirname [info script]]/../setup.tcl
if {[file extension $::env(INPUT)] eq ".def"} {
  read_physical_libraries
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}

# RESISTANCES
# The technology LEF gives none. These are ohms a square for the metals and
# ohms a cut for the vias, the values that the sign-off command's IR check
# applies.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# POWER
# Each partition draws the power of its own sign-off run (PARTITION_POWER_W),
# and the top's cells share TOP_POWER_W evenly. The supplies are fed over the
# M9 straps, which are the grid's pins.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PARTITION_POWER_W)
  } elseif {![string match *FILL* [[$inst getMaster] getName]] && ![string match *TAP* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set cell_power [expr {$::env(TOP_POWER_W) / max(1, [llength $cells])}]
foreach inst $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
}

# DROP
# The worst drop over the instances' supply pins, as a share of 0.7 V
set report [open $::env(OUT) w]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net VDD -voltage 0.7
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set file $::env(BUILD_DIR)/reports/ir_estimate_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set stream [open $file]
  gets $stream
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $stream
  puts $report [format "ir_estimate_%s_pct %.2f at %s" $net [expr {100.0 * $worst / 0.7}] $where]
}
close $report
puts [read [open $::env(OUT)]]
