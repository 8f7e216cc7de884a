source [file dirname [info script]]/../setup.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
set_wire_values

# SLVT stays out of placement, as in the partition.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The partitions are fixed blocks; the top's own cells go to the spine and the
# channels.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGAL PLACES
detailed_placement
check_placement -verbose

# PLACED TIMING
# The partitions are timed through their placed Liberty model at the slow corner.
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Figures for the run table and for CI's slack gate, in ps
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $summary

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
