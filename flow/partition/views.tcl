source [file dirname [info script]]/../setup.tcl
if {[file extension $::env(INPUT)] eq ".def"} {
  read_physical_libraries
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}

# CONSTRAINTS
# Each corner's view is written in a session with that corner alone, and from
# the constraints without any driving cell: a driver's delay would be counted
# into every arc of the model, and the top drives the ports with cells of its own.
set final [info exists ::env(SPEF)]
set ::writing_views 1
set ::clock_tree_built $final
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_wire_values

# PARASITICS
# The final database comes with its clock tree and its extraction. A placed
# one has ideal clocks and estimated wires.
if {$final} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name vsu_partition_$corner -cell_name vsu_partition $::env(VIEWS_DIR)/vsu_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/vsu_partition.lef
}
