# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# M1 rails with M2 followpins on them, and M5 straps over the whole partition,
# which are also the supply pins that the top joins from M6.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The macros' supply pins are M4 bars across their full width; the M5 straps
# crossing them are joined by vias.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} -halo {1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
