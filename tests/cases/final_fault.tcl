# Writes a copy of a routed level with one planted fault (FAULT: cells_added,
# which places 3,000 large buffers in the partition, or partition_moved, which
# widens a channel of the top by 5 um), for the final floorplan check to reject.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

switch $::env(FAULT) {
  cells_added {
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    for {set index 0} {$index < 3000} {incr index} {
      set inst [odb::dbInst_create $block $master planted_buffer_$index]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
  }
  partition_moved {
    set inst [$block findInst u_part_3]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 5 * [$block getDefUnits]}] $y
    $inst setPlacementStatus FIRM
  }
}
write_def $::env(BAD_DEF)
