# CLOCK
create_clock -name clk -period $main_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays get 10% either way.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# MODE
# The layout flow may set scan_enable_free, so that shift paths get hold repair
# together with func ones. Sign-off reads both modes with scan_en held.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # scan_en selects shift data on every scan flop and opens the clock gates: 0 in func, 1 in shift.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# PORT ENVIRONMENT
# Timing views are written without the clock driver, because its delay would be counted into every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The kit's Liberty sets no fanout limit, so the design sets its own, which
# repair in placement and after the tree keeps to. The partition's is 64, twice
# the top's: at 32 its placement lost 34 ps on global routes and detailed routing
# left shorts at a table bank's pins (runs/partition_fanout_limit.rst).
set_max_fanout 64 [current_design]

# BOUNDARY PORTS
# Every port is registered at its pin on both sides of the boundary. The top's
# side holds the spine wire from its quarter register to this pin, so it gets
# 445 ps (60% of 741 ps). Our side keeps 296 ps for a flop, a pin buffer and
# the 22 ps uncertainty. The same figures hold in shift, as the wires do not change.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set boundary_inputs [get_ports {rst_n tri_valid* tri_index* tri_end* drn_grant drn_credit}]
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  lappend boundary_inputs [get_ports scan_en]
}
set boundary_outputs [get_ports {tri_credit* drn_request drn_request_end drn_valid drn_data* drn_last evt_close evt_stall}]

set_input_delay {*}$outside -max 445 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 445 $boundary_outputs

# The top's capturing registers sit on a later branch than this level's mean
# clock. Flat timing at FF required up to 10.1 ps at drn_valid where a zero
# budget allowed 3.7, so every output holds 12 ps more.
set_output_delay {*}$outside -min -12 $boundary_outputs

# SCAN PORTS
# The chain ports get the shift budget in both modes, since the pins and
# wires are the same.
set_input_delay {*}$outside -max 5000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
if {!$scan_enable} {
  # In func the chain ports carry nothing: the tester drives scan_in and reads scan_out only in shift, so their paths are false here.
  set_false_path -from [get_ports scan_in]
  # The same holds for the chain output, which no receiver samples outside shift.
  set_false_path -to [get_ports scan_out]
}
