source [file dirname [info script]]/../corners.tcl
read_db $::env(INPUT)

set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set stem [file rootname $::env(OUTPUT)]

# FILL
# Fillers only, of every Vt, since each row segment takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}
drt::check_drc -output_file $reports/final_drc.rpt
set violations 0
set file [open $reports/final_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "router check: $violations violations"

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $stem.odb
write_def $::env(OUTPUT)
write_verilog -remove_cells [get_lib_cells */FILLER*] $stem.v

# GDS
# The partition's own GDS brings its cells, and its fakeram and fakeregfile
# macros stay empty cells, as they ship no layout.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  lappend lefs $platform/lef/$macro.lef
}
lappend lefs {*}$::env(BLOCK_LEFS)
set start_time [clock seconds]
exec $python $flow_dir/gds_merge.py --def $::env(OUTPUT) --tech $platform/KLayout/asap7.lyt \
  --lef {*}$lefs --gds {*}[glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] $::env(PARTITION_GDS) \
  --allow-empty {fake.*} --output $stem.gds >@ stdout 2>@ stderr
puts "gds merge: [expr {[clock seconds] - $start_time}] s"

# EXTRACTED TIMING
# The kit has one set of extraction rules, so one extraction serves every
# corner. It is written once a corner under that corner's name, for flat
# timing, and each corner of this session reads it for itself.
set start_time [clock seconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef ${stem}_$corner.spef
}
read_constraints_on read_spef_corners ${stem}_slow.spef
puts "extraction: [expr {[clock seconds] - $start_time}] s"

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area

# SUMMARY
write_figures $reports/final_summary.txt
source $flow_dir/top/htree_figures.tcl
htree_figures $reports/final_summary.txt
set summary [open $reports/final_summary.txt a]
puts $summary "router_violations $violations"
close $summary
puts [read [open $reports/final_summary.txt]]
