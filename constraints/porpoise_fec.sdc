# units are ps and fF
# SIGNOFF_MODE selects func or shift; the flow's repair sessions leave it unset (scan_en and test_mode free) and its timing sessions set func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "porpoise_fec.sdc: unknown mode $sdc_mode"
}

# clocks
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1000
  set fabric_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# test mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test_level [expr {$sdc_mode eq "shift" ? 1 : 0}]
  # scan shifts only in shift mode, so func times the functional paths alone
  set_case_analysis $test_level [get_ports scan_en]
  # test_mode bypasses the reset synchronizers and opens the clock gates, which only shift may do
  set_case_analysis $test_level [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_budget [expr {0.4 * $core_period}]
set fabric_budget [expr {0.4 * $fabric_period}]

# line input
set rx_budget [expr {$sdc_mode eq "shift" ? $core_budget : 350}]
set_input_delay {*}$core_outside -max $rx_budget [get_ports rx_*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_*]

# decoded output and trigger
set dec_budget [expr {$sdc_mode eq "shift" ? $core_budget : 500}]
set_output_delay {*}$core_outside -max $dec_budget [get_ports {dec_* trig_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_* trig_*}]

# control packets
set fabric_inputs [get_ports {ctl_in_data* ctl_in_valid ctl_in_last ctl_out_ready}]
set fabric_outputs [get_ports {ctl_in_ready ctl_out_data* ctl_out_valid ctl_out_last}]
set_input_delay {*}$fabric_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# resets
# func: each reset pin is sampled by the first register of its reset synchronizer, in its own clock
# (u_core_reset_sync on core_clk, u_fabric_reset_sync on fabric_clk), and the test_mode bypass
# around the synchronizer is held off, so those two registers' D inputs are the only endpoints of
# the pins; the pins take their domain's port budget there, setup and hold.
# shift: constraints/shift.sdc holds both pins released (case analysis 1), so no path starts at them
# and these budgets are not set.
if {$sdc_mode eq "func"} {
  set_input_delay {*}$core_outside -max $core_budget [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$fabric_outside -max $fabric_budget [get_ports fabric_rst_n]
  set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]
}

# scan, chains 0 to 7 in core_clk and chain 8 in fabric_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $fabric_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $fabric_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# scan_en and test_mode come with core_clk, so their paths into fabric registers fall under the crossing bound
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# crossings between the asynchronous clocks
# the request and its held fields settle within one core period, before the core's two-flop synchronizer passes the request on
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the acknowledge and the held response settle within one core period, before the fabric's synchronizer passes the acknowledge on
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the clocks share no edge, so a hold check into the core means nothing and the synchronizer absorbs the skew
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# likewise into the fabric side, where the acknowledge synchronizer absorbs the skew
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
