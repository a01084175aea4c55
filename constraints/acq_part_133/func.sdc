# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROL
# The flow reads this file with scan mode and scan enable free, so that its
# repair also sees the scan paths. Sign-off holds both off here.
if {[info exists ::env(TEST_PINS_HELD)]} {
  # Scan mode is off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
  # The chains do not shift in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# Segment broadcast, configuration and BIST control from the top
set from_top [get_ports {seg_* cfg_* pk_start bist_run bist_inject}]
set_input_delay {*}$main -max 5.0 $from_top
set_input_delay {*}$main -min 0.0 $from_top

# Engine reset from the top's synchronizer
set_input_delay {*}$main -max 3.0 [get_ports rst_n]
set_input_delay {*}$main -min 0.0 [get_ports rst_n]

# Read-out and BIST status to the top
set to_top [get_ports {pk_valid pk_metric[*] pk_cell[*] pk_busy bist_done bist_fail}]
set_output_delay {*}$main -max 5.0 $to_top
set_output_delay {*}$main -min 0.0 $to_top

# Test pins, 3.0 ns at the top's ports and 1.8 ns across the top
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$main -max 4.8 $test_inputs
set_input_delay {*}$main -min 0.0 $test_inputs
set_output_delay {*}$main -max 4.8 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[*]}]
