# Writes a copy of a placed partition with one planted fault (FAULT: macro_turned,
# clock_moved or chain_cut), for the floorplan check to reject.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

switch $::env(FAULT) {
  macro_turned {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  clock_moved {
    set pin [lindex [[$block findBTerm clk] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {[$box xMin] - 20000}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x [$box yMin] [expr {$x + [$box xMax] - [$box xMin]}] [$box yMax]
  }
  chain_cut {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
}
write_def $::env(BAD_DEF)
