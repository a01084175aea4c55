# CLOCK SCHEDULE
# The 512x64's read takes most of the 7.5 ns cycle, so its clock pin arrives
# this much ahead of the registers that capture its data (design review G1).
set sram_clock_offset 0.30
set sram_clock_tolerance 0.08
set sram_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# PIN BUFFERS
# A scan input whose first cell stands farther than this from its pin gets a
# buffer at the pin.
set pin_buffer_distance 30.0
set pin_buffer_cell sg13g2_buf_4

# REPAIR
# At 7.5 ns the coherent bank select's gates cannot drive a wire across the
# bank channel in time (1.3 ns into 126 fF at 8 ns), and the library's own
# slew limit lets them, so the repairs hold data nets to a tighter slew.
set data_max_transition 0.6

# Buffers on the SRAM address wires, which the tighter slew brings, speed
# them up again after the repair on the global routes (0.06 ns short at the
# fast corner with 0.1 ns), so hold keeps a wider margin.
set hold_margin 0.15

# The difference products are chains of about 30 weak cells, which the repair
# left 0.08 ns short of its target after routing (0.083 ns, sign-off near 0),
# so setup is repaired to 0.2 ns.
set setup_margin 0.2
