# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROL
# The memory BIST runs with scan mode off, so the ring runs on ring_clk, the
# reset synchronizers act and the root gates stay open.
set_case_analysis 0 [get_pins {u_test.u_mode_sync.q*/Q}]
# The chains do not shift while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
# The internal scan enable is held low while scan mode is off.
set_case_analysis 0 [get_pins {u_test.scan_en_int*/Q}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Sample stream, west edge
set main [at_mean_arrival clk]
set_input_delay {*}$main -max 3.6 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$main -min 0.0 [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$main -max 3.6 [get_ports smp_ready]
set_output_delay {*}$main -min 0.0 [get_ports smp_ready]

# Report stream, east edge
set_input_delay {*}$main -max 4.0 [get_ports rpt_ready]
set_input_delay {*}$main -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$main -max 4.0 [get_ports {rpt_valid rpt_first rpt_data[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {rpt_valid rpt_first rpt_data[*]}]

# Register ring, south edge
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 8.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 8.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Test access port, south edge
# The tester samples tdo on the rising edge of tck, so its budget counts back
# from that edge although tdo leaves a falling-edge flop.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 40.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 40.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# Scan, south edge, at 40% of clk (3.0 ns) while every domain runs on it
set_input_delay {*}$main -max 3.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$main -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Each reset is asserted asynchronously and released through a two-flop
# synchronizer in its own domain, so it has no clocked budget. A bound of one
# main period replaces it, and there is no hold check against an unrelated edge.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every path between them ends in a
# two-flop synchronizer or in a snapshot register that a synchronized
# handshake enables, so a bound of one main period replaces the setup check
# and the hold check against an unrelated edge is dropped.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
