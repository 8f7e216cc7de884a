set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)

set inputs [list $::env(DEF)]
if {[info exists ::env(BLOCK_LEFS)]} {
  lappend inputs {*}$::env(BLOCK_LEFS)
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "FAIL  cell mix: missing input $path"
    exit 1
  }
}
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
set dbu [expr {double([$block getDefUnits])}]

# HOLD BUFFERS AND THRESHOLD VOLTAGES
# Hold repair names each buffer it inserts hold<N>, and nothing else gets that
# name. Its cells (BUFx2 and BUFx4, RVT and LVT) also serve setup and slew
# repair, so only the name tells a hold buffer. Fill, decap and tap cells and
# macros are left out of the counts.
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set slvt_cells 0
set odd_hold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
    if {![string match BUF* [$master getName]]} {
      lappend odd_hold "[$inst getName] [$master getName]"
    }
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  puts "FAIL  cell mix: no standard cells in $::env(DEF)"
  exit 1
}
if {[llength $odd_hold]} {
  puts "note: cells named as hold buffers that are not buffers: [llength $odd_hold], such as [lrange $odd_hold 0 2]"
}

set figures [open $::env(OUT) w]
puts $figures [format "cells_%s %d" $level $cells]
puts $figures [format "cell_area_%s_um2 %.1f" $level $cell_area]
puts $figures [format "hold_buffers_%s %d" $level $hold_buffers]
puts $figures [format "hold_buffer_area_%s_um2 %.1f" $level $hold_area]
puts $figures [format "hold_buffer_share_%s_pct %.2f" $level [expr {100.0 * $hold_area / $cell_area}]]
puts $figures [format "slvt_cells_%s %d" $level $slvt_cells]
puts $figures [format "slvt_share_%s_pct %.2f" $level [expr {100.0 * $slvt_cells / $cells}]]
close $figures
puts "cell mix done: $level"
