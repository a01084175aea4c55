# CLOCKS
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports tck]

# In the capture frame every root gate passes the high phase of cycle 0, and
# the empty frames before and after it clock no domain.
create_generated_clock -name clk_top -source [get_ports clk] -edges {1 2 11} [get_pins u_test.u_gate_top.u_cell/GCLK]
create_generated_clock -name clk_part0 -source [get_ports clk] -edges {1 2 11} [get_pins u_test.u_gate_part0.u_cell/GCLK]
create_generated_clock -name clk_part1 -source [get_ports clk] -edges {1 2 11} [get_pins u_test.u_gate_part1.u_cell/GCLK]
create_generated_clock -name clk_part2 -source [get_ports clk] -edges {1 2 11} [get_pins u_test.u_gate_part2.u_cell/GCLK]
create_generated_clock -name clk_part3 -source [get_ports clk] -edges {1 2 11} [get_pins u_test.u_gate_part3.u_cell/GCLK]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROL
# Scan mode is on, so the ring runs on clk_top through its clock mux, the
# reset synchronizers are bypassed and the SRAM wrappers pass write data
# through. The ring_clk port then reaches no register and has no clock here.
# Scan enable and the internal scan enable are left free, because their
# change around the capture frame is what this mode times.
set_case_analysis 1 [get_pins {u_test.u_mode_sync.q*/Q}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Sample stream, report stream and ring, on the top domain in scan mode
set top [at_mean_arrival clk_top]
set_input_delay {*}$top -max 3.6 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$top -min 0.0 [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$top -max 3.6 [get_ports smp_ready]
set_output_delay {*}$top -min 0.0 [get_ports smp_ready]
set_input_delay {*}$top -max 4.0 [get_ports rpt_ready]
set_input_delay {*}$top -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$top -max 4.0 [get_ports {rpt_valid rpt_first rpt_data[*]}]
set_output_delay {*}$top -min 0.0 [get_ports {rpt_valid rpt_first rpt_data[*]}]
set_input_delay {*}$top -max 8.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$top -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$top -max 8.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$top -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan enable, south edge
set_input_delay {*}$top -max 16.0 [get_ports scan_en]
set_input_delay {*}$top -min 0.0 [get_ports scan_en]

# Test access port, south edge
# The tester samples tdo on the rising edge of tck, so its budget counts back
# from that edge although tdo leaves a falling-edge flop.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 40.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 40.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# Scan chains, south edge, each on its own domain at 40% of 40 ns
set part0 [at_mean_arrival clk_part0]
set_input_delay {*}$part0 -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$part0 -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$part0 -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$part0 -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set part1 [at_mean_arrival clk_part1]
set_input_delay {*}$part1 -max 16.0 [get_ports {scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$part1 -min 0.0 [get_ports {scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$part1 -max 16.0 [get_ports {scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$part1 -min 0.0 [get_ports {scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

set part2 [at_mean_arrival clk_part2]
set_input_delay {*}$part2 -max 16.0 [get_ports {scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set_input_delay {*}$part2 -min 0.0 [get_ports {scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set_output_delay {*}$part2 -max 16.0 [get_ports {scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_output_delay {*}$part2 -min 0.0 [get_ports {scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]

set part3 [at_mean_arrival clk_part3]
set_input_delay {*}$part3 -max 16.0 [get_ports {scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27]}]
set_input_delay {*}$part3 -min 0.0 [get_ports {scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27]}]
set_output_delay {*}$part3 -max 16.0 [get_ports {scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27]}]
set_output_delay {*}$part3 -min 0.0 [get_ports {scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27]}]

set_input_delay {*}$top -max 16.0 [get_ports {scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set_input_delay {*}$top -min 0.0 [get_ports {scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set_output_delay {*}$top -max 16.0 [get_ports {scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]
set_output_delay {*}$top -min 0.0 [get_ports {scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]

# INTERNAL SCAN ENABLE
# u_test moves the internal scan enable only on the edge of cycle 2 of an
# empty frame, and an assertion there checks that no domain is clocked in
# cycles 0 to 4 of that frame. It therefore has three clk cycles to reach
# every scan flop and clock gate before the next domain edge, and the last
# domain edge lies three cycles before the move.
set_multicycle_path 3 -setup -start -from [get_cells {u_test.scan_en_int*}] -to [get_clocks {clk_top clk_part*}]
set_multicycle_path 5 -hold -start -from [get_cells {u_test.scan_en_int*}] -to [get_clocks {clk_top clk_part*}]

# SCAN ENABLE PORT
# u_test loads scan_en only on the edge of cycle 0 of each frame, which is
# where clk_top rises, so a change that the tester launches from one clk_top
# edge is taken at the next, one frame later. The hold check stays on the
# launching edge.
set_multicycle_path 5 -setup -end -from [get_ports scan_en] -to [get_cells {u_test.scan_en_sample*}]
set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_cells {u_test.scan_en_sample*}]

# RESETS
# The tester drives rst_n and ring_rst_n straight to the registers through
# the bypassed synchronizers, and trst_n keeps its synchronizer on tck. None
# has a clocked budget, so a bound of one main period replaces it, and there
# is no hold check against an unrelated edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# CLOCK CROSSINGS
# tck is asynchronous to clk. Scan mode and the BIST bits reach the clk
# domains through two-flop synchronizers, and the BIST result returns the
# same way, so a bound of one main period replaces the setup check and the
# hold check against an unrelated edge is dropped.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk clk_top}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_top] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk clk_top}]
set_false_path -hold -from [get_clocks clk_top] -to [get_clocks tck]
