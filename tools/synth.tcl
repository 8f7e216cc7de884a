set sources {}
set blackboxes {}
set extra_libs {}
set ungated {}
set effort medium
foreach word $argv {
  if {[regexp {^(top|out|sdc|threads|effort|blackbox|lib|ungated)=(.*)$} $word -> key value]} {
    switch $key {
      blackbox { lappend blackboxes $value }
      lib      { lappend extra_libs $value }
      ungated  { lappend ungated $value }
      default  { set $key $value }
    }
  } else {
    lappend sources $word
  }
}
foreach key {top out sdc threads} {
  if {![info exists $key]} { error "synth.tcl: $key= is missing" }
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner only, with RVT and LVT mixed. SLVT stays out until timing needs it.
# The sequential library goes first because it sets the units (ps, fF), and the
# macros' views, which are in ns and pF, go last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach library $extra_libs {
  read_liberty $library
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# CELLS
# The fractional and x1p cells are barred as in the layout flow. DFFHQx4 and the
# falling-edge and latch cells have no scan twin, so the scan swap could not
# reach them. The full adder is barred so that sums are built for delay from
# plain gates. Only ICGx1 is free among the clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF* FAx1_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# REGISTERS
# Registers keep their names and polarity so that the RTL checks and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Inferred gates get their test enable tied low. The scan step must connect it
# to scan_en, or the registers behind a closed gate will not shift.
# Registers named by ungated= keep an enable multiplexer. They launch to output
# pins, and a gate would clock them ahead of the plain tree that the port budget
# counts from.
set gating_options [list -cells ICGx1_ASAP7_75t_R -min_bits 8]
if {[llength $ungated]} {
  lappend gating_options -except $ungated
}
set_clock_gating {*}$gating_options

# DESIGN
set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $effort -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -format end > $out/paths.txt
report_checks -path_count 3 > $out/worst_paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_estimate > $out/estimate.txt

# CELL CLASSES
set counts [dict create all 0 buffer 0 inverter 0 tie 0 register 0 clock_gate 0 macro 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts all
  if {[get_property $cell is_macro]} {
    dict incr counts macro
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffer
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverter
  } elseif {[string match TIE* $name]} {
    dict incr counts tie
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    dict incr counts register
  }
}
dict set counts logic [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie]}]
set channel [open $out/counts.txt w]
dict for {key value} $counts {
  puts $channel "$key $value"
}
close $channel
