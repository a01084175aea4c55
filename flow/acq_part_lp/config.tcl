# CLOCK GATES
# Synthesis infers gates of this cell. The floorplan stage joins the gates of
# each enable, the scan stage puts their test pins on the scan enable, and the
# clock tree stage buffers a gated net that its tree leaves over the fanout
# limit.
set clock_gate_cell sg13g2_slgcp_1

# 512X64 CLOCK
set sram_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# REPAIR
# The coherent bank select's gates drive a wire across the bank channel, and
# the library's own slew limit lets a weak one do so (sign-off read -0.024 ns
# there at the slow corner while the flow read +0.194 ns), so the repairs hold
# data nets to a tighter slew.
set data_max_transition 0.6

# Sign-off's fast corner at minimum RC left 0.019 ns of hold on the coherent
# write data into the banks with the margin of 0.1 ns.
set hold_margin 0.15
