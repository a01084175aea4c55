# A metal change adds wire to every net that it taps and no buffer, so the
# recovery stops at 0.2 ns of setup slack on sign-off's maximum extraction.
set recover_setup_margin 0.2
