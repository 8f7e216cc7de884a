# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORRIDORS
# Temporary blockages keep the straps out of the corridors and are removed once
# the grid is built. On M7: up the centre channel to the spine's middle, where
# the clock trunk runs, and across the spine at each column centre, where the
# clock drops to the partitions' pins. On M6: along the middle of the spine,
# where the clock runs to the column taps. The M7 straps stay over the lower
# row, where the wide buses run north between them: they take about 10% of
# the tracks there. Without them each lower partition drew its supply along
# M6 from the channels, which put the static drop at 54% with the partitions'
# own power counted.
set m6 [[$db getTech] findLayer M6]
set m7 [[$db getTech] findLayer M7]
proc blockage {layer x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [odb::dbObstruction_create [ord::get_db_block] $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
set spine_middle [expr {($spine_bottom + $upper_y) / 2.0}]
set clock_drop_half_width 6.0
set corridors {}
dict for {bin inst} $partitions {
  set box [$inst getBBox]
  set column_centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  if {$bin < 4} {
    lappend corridors [blockage $m7 [expr {$column_centre - $clock_drop_half_width}] $spine_bottom \
      [expr {$column_centre + $clock_drop_half_width}] $upper_y]
  }
}
lappend corridors [blockage $m7 [expr {$center_x - $channel / 2}] 0 [expr {$center_x + $channel / 2}] [expr {$spine_middle + 2.16}]]
lappend corridors [blockage $m6 0 [expr {$spine_middle - 2.16}] $die_width [expr {$spine_middle + 2.16}]]
# The wide ports' M7 pins lie along the south edge, so no M7 strap reaches it.
lappend corridors [blockage $m7 0 0 $die_width 2.16]

# UNIT GRID
# M1 rails and M2 followpins for the spine's cells, joined to M6 through M5
# straps every 2.7 um. The clock buffers bunched in the channel mouths draw
# their current along the thin rails, and with M5 straps every 5.4 um they
# read 17.1 mV of drop there. M6 straps also cross every partition's M5
# supply pins. M7 straps sit at a twentieth of the column pitch, so that a
# pair falls in the middle of every channel. The partitions draw their supply
# along the M6 straps between two M7 straps, and at a tenth of the column
# pitch that run alone gave most of the drop. M8 and M9 carry power alone, as
# densely as their spacing rule allows, with the supply pins on M9.
set strap_pair [expr {2 * 0.544 + 0.096}]
define_pdn_grid -name unit -pins M9
add_pdn_stripe -grid unit -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid unit -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid unit -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid unit -layer M7 -width 0.544 -spacing 0.096 -pitch [expr {$column_pitch / 20}] \
  -offset [expr {($channel - $strap_pair) / 2}]
# Straps 1 um wide or more that run side by side for 1.8 um or more need
# 1.0 um between them on M8 and M9 (the technology LEF's spacing table).
add_pdn_stripe -grid unit -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid unit -layer M9 -width 2.0 -spacing 1.0 -pitch 21.6 -offset 8.0
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions' M5 straps are their supply pins, joined by vias to the M6
# straps that cross them.
define_pdn_grid -name partitions -macro -cells vsu_partition
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
foreach corridor $corridors {
  odb::dbObstruction_destroy $corridor
}
check_power_grid -net VDD
check_power_grid -net VSS
