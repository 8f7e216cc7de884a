# Writes a copy of a routed level in which the buffers of setup repair carry
# hold-buffer names and every other cell is swapped to its SLVT twin, for the
# cell-mix check to reject.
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
set db [ord::get_db]

set renamed 0
set swapped 0
set position 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match rebuffer* [$inst getName]]} {
    $inst rename hold[expr {900000 + $renamed}]
    incr renamed
  }
  incr position
  if {$position % 2 == 0 && [regexp {^(.*_ASAP7_75t_)[RL]$} [$master getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "renamed $renamed buffers, swapped $swapped cells to SLVT"
write_def $::env(BAD_DEF)
