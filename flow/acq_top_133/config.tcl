# REPAIR
# Sign-off's fast corner at minimum RC left 0.030 ns of hold on the BIST
# addresses into the sample buffer's SRAMs with the margin of 0.1 ns.
set hold_margin 0.15
