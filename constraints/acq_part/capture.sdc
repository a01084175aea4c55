# CLOCKS
# In the capture frame the top's root gate passes one 4 ns high phase of its
# clock, and the frames around it are empty, so the partition sees 40 ns.
create_clock -name clk -period 40.0 -waveform {0.0 4.0} [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROL
# Scan mode is on while the tester captures, and scan enable stays free.
set_case_analysis 1 [get_ports test_mode]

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

# Engine reset, driven by the tester through the top's bypass
set_input_delay {*}$main -max 3.0 [get_ports rst_n]
set_input_delay {*}$main -min 0.0 [get_ports rst_n]

# Read-out and BIST status to the top
set to_top [get_ports {pk_valid pk_metric[*] pk_cell[*] pk_busy bist_done bist_fail}]
set_output_delay {*}$main -max 5.0 $to_top
set_output_delay {*}$main -min 0.0 $to_top

# Scan enable and chains
set_input_delay {*}$main -max 16.0 [get_ports scan_en]
set_input_delay {*}$main -min 0.0 [get_ports scan_en]
set_input_delay {*}$main -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$main -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[*]}]
