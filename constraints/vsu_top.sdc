# CLOCKS
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays get 10% either way. They
# are loaded only when the partitions are read flat.
set typical_only [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x256}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# MODE
# The layout flow may set scan_enable_free, so that shift paths get hold repair
# together with func ones. Sign-off reads both modes with scan_en held.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # scan_en selects shift data on every scan flop, opens the clock gates and holds both synchronized resets inactive: 0 in func, 1 in shift.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The kit's Liberty sets no fanout limit, so the design sets its own, which
# repair in placement and after the tree keeps to.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival pclk]

if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_input_delay {*}$outside -max 300 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# TRIANGLE PORT
set_input_delay {*}$outside -max 300 [get_ports {in_valid in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 300 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# BATCH STREAM
set_input_delay {*}$outside -max 370 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 370 [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data* out_last}]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside_apb -max 5000 $apb_inputs
set_input_delay {*}$outside_apb -min 0 $apb_inputs
set_output_delay {*}$outside_apb -max 5000 $apb_outputs
set_output_delay {*}$outside_apb -min 0 $apb_outputs

# RESET PINS
# rst_n and presetn are asynchronous and reach only the clear pins of their
# synchronizers, which assert at once and release over two clocked stages. The
# synchronizers' outputs fall without a clock edge, so the port gates take them
# directly, the main domain's region reset registers take them as the first stage
# of a synchronizer, and the APB slave's flops only through two more stages. A
# bound of one main period keeps the assertion timely, and hold is not checked.
set_max_delay 741 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold relation exists at an asynchronous pin, as the synchronizers' second stage absorbs a late release.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# The APB handshake carries request and acknowledge through two-flop
# synchronizers, and the address and data words it qualifies are held stable
# until the handshake completes. One main period bounds the skew between them.
set_max_delay 741 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same handshake, back to the APB side.
set_max_delay 741 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning at a synchronizer's first stage.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning at a synchronizer's first stage.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN PORTS
# Chains 0 to 7 run on clk and chain 8 holds the pclk flops. The chain ports
# get the shift budget in both modes, since the pins and wires are the same.
set scan_main_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_main_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 5000 $scan_main_in
set_input_delay {*}$outside -min 0 $scan_main_in
set_output_delay {*}$outside -max 5000 $scan_main_out
set_output_delay {*}$outside -min 0 $scan_main_out
set_input_delay {*}$outside_apb -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$outside_apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside_apb -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$outside_apb -min 0 [get_ports {scan_out[8]}]
if {!$scan_enable} {
  # In func the chain ports carry nothing: the tester drives scan_in and reads scan_out only in shift, so their paths are false here.
  set_false_path -from [get_ports scan_in*]
  # The same holds for the chain outputs, which no receiver samples outside shift.
  set_false_path -to [get_ports scan_out*]
}
