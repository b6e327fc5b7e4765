# MODE
# Sign-off names the mode. The flow leaves scan_en and test_mode free at the func periods,
# so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "rake_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 40.0
  set pclk_period 40.0
} else {
  set clk_period 10.016
  set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.6 [get_clocks pclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
if {$mode eq "func"} {
  # Scan and the reset bypass are off in functional use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "shift"} {
  # Shift holds scan_en, and test_mode drives every reset straight from its port
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CLOCK CROSSING
# pclk and clk are asynchronous. Address and data are held while the request crosses two
# synchroniser stages, so a bound of one clk period lets them settle before the request is seen.
set crossing_bound $clk_period

# The APB request, address and write data reach the core through synchronisers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and read data reach the APB side through synchronisers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so paths from pclk to clk have no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so paths from clk to pclk have no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

set sample_inputs [get_ports {samp_valid samp_data[*]}]
set symbol_inputs [get_ports {sym_tready}]
set symbol_outputs [get_ports {sym_tvalid sym_tdata[*] sym_tlast sym_tid[*]}]
set control_outputs [get_ports {tpc_valid tpc_user[*] tpc_bit tfci_valid tfci_user[*] tfci_data[*]}]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set apb_scan_inputs [get_ports {scan_in[5]}]
set apb_scan_outputs [get_ports {scan_out[5]}]
set test_inputs [get_ports {scan_en test_mode}]

if {$mode eq "shift"} {
  set sample_budget [expr {0.25 * $clk_period}]
  set symbol_budget [expr {0.25 * $clk_period}]
  set control_budget [expr {0.25 * $clk_period}]
  set apb_budget [expr {0.25 * $pclk_period}]
} else {
  set sample_budget 4.0
  set symbol_budget 5.5
  set control_budget 5.0
  set apb_budget 9.0
}

set_input_delay {*}$core_clock -max $sample_budget $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_input_delay {*}$core_clock -max $symbol_budget $symbol_inputs
set_input_delay {*}$core_clock -min 0.0 $symbol_inputs
set_output_delay {*}$core_clock -max $symbol_budget $symbol_outputs
set_output_delay {*}$core_clock -min 0.0 $symbol_outputs
set_output_delay {*}$core_clock -max $control_budget $control_outputs
set_output_delay {*}$core_clock -min 0.0 $control_outputs

set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Chains 0 to 4 and their shared controls run on clk, chain 5 on pclk.
set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max [expr {0.25 * $pclk_period}] $apb_scan_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_clock -max [expr {0.25 * $pclk_period}] $apb_scan_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_scan_outputs
set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_input_delay {*}$apb_clock -max [expr {0.25 * $pclk_period}] $test_inputs -add_delay
set_input_delay {*}$apb_clock -min 0.0 $test_inputs -add_delay

# RESETS
if {$mode eq "shift"} {
  set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
  set_input_delay {*}$apb_clock -max [expr {0.25 * $pclk_period}] [get_ports presetn]
  set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]
} else {
  # In functional use rst_n reaches only synchroniser clears, so it gets the crossing's bound
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
  # rst_n is asynchronous, so its paths have no hold check
  set_false_path -hold -from [get_ports rst_n]
  # In functional use presetn reaches only synchroniser clears, so it gets the crossing's bound
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn]
  # presetn is asynchronous, so its paths have no hold check
  set_false_path -hold -from [get_ports presetn]
}

# FLOW MODE
if {$mode eq "flow"} {
  set shift_bound 40.0
  # scan_en and test_mode are constant in both sign-off modes and change only at the shift period,
  # so the flow bounds their paths by it rather than by a clk period or the crossing bound
  set_max_delay $shift_bound -from $test_inputs
  # With test_mode free, rst_n also reaches every reset through the bypass that only shift uses,
  # so its paths get the same bound
  set_max_delay $shift_bound -from [get_ports rst_n]
}
