# LIBRARIES
# One corner a session: slow (SS) unless CORNER says typical or fast.
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
# The SRAM views are typical only and serve every corner.
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# Views of hardened blocks, for the top
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    if {[string match "*_$corner.lib" $lib]} {
      read_liberty $lib
    }
  }
}

proc read_physical_libraries {} {
  global platform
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
}

# UNITS AND GRIDS
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Wire values for estimates. The clock is routed on M5, whose resistance is far
# below the platform's generic clock value.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance, which stops any drop analysis.
  # These are the values of the kit's extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Placement blockage that lets cells fill at most density percent of its box
proc partial_blockage {x0 y0 x1 y1 density} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $density
  return $blockage
}

# Removes a cell whose outputs drive nothing, and then the cells before it that
# drove only this one, such as the tie cells of a constant that was replaced.
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

# Share of the standard cells that are SLVT, in percent
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}
