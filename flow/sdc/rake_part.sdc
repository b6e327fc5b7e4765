# MODE
# Sign-off names the mode. The flow leaves scan_en and test_mode free at the func period,
# so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow view}} {
  error "rake_part.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 10.016
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
if {$mode eq "func"} {
  # Scan and the reset bypass are off in functional use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "shift"} {
  # Shift holds scan_en, and test_mode drives every reset straight from rst_n
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}
if {$mode eq "view"} {
  # The top's timing views hold the reset bypass off. With test_mode free, rst_n reached every clock
  # gate's enable through the bypass, and the view asked for it 5.56 ns ahead of clk at the func
  # period (runs/016), on a path that only shift mode has, at four times the period. Shift across
  # the boundary is timed by the flat timing of both netlists.
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every signal port has a transport register in the top's west or east band at its other end.
# That register's clock-to-output (0.5 ns at slow), the buffered wire across the band and the
# channel (up to 800 um, 2.5 ns) and the skew between the two levels' trees (0.7 ns) take about
# 40% of the period, so 4.0 ns goes outside and the partition's own port register keeps 6.0 ns.
# Shift takes 25% of its period on every port.
# The minimum side follows the top's clock tree, which balances each of its registers to the
# partitions' mean arrival within 0.3 ns. The partition's port register may clock that much after the
# top's register at the other end, so every input and output keeps 0.3 ns of hold margin here, and
# the top's clock-to-output and wire come on top of it. At 0.7 ns the delay cells that hold repair
# put on an input took the setup budget of the clock gates behind it (runs/013).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set level_skew 0.3

if {$mode eq "shift"} {
  set budget [expr {0.25 * $period}]
} else {
  set budget [expr {0.40 * $period}]
}

set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min [expr {-$level_skew}] [all_inputs -no_clocks]
# rst_n is asynchronous and test_mode and scan_en stand still, so they keep a minimum of zero.
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_mode scan_en}]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min [expr {-$level_skew}] [all_outputs]

# FLOW MODE
if {$mode eq "flow"} {
  # scan_en and test_mode are constant in both sign-off modes, and the flow leaves them free only so
  # that the functional and shift paths through the muxes are repaired together. Their own paths,
  # and rst_n's through the reset bypass that only shift uses, are bounded by the shift period.
  set_max_delay 40.0 -from [get_ports {scan_en test_mode rst_n}]
}
