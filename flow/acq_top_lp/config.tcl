# CLOCK GATES
# Synthesis infers gates of this cell. The floorplan stage joins the gates of
# each enable, the scan stage puts their test pins on the scan enable, and the
# clock tree stage buffers a gated net that its tree leaves over the fanout
# limit.
set clock_gate_cell sg13g2_slgcp_1
