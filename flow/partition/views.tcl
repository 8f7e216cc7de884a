source [file dirname [info script]]/../setup.tcl
if {[file extension $::env(INPUT)] eq ".def"} {
  read_physical_libraries
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}

# Each corner's view is written in a session with that corner alone, and from
# the constraints without the clock driver, whose delay would otherwise be
# counted into every arc of the model.
set ::writing_views 1
read_sdc $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name vsu_partition_$corner -cell_name vsu_partition $::env(VIEWS_DIR)/vsu_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/vsu_partition.lef
}
