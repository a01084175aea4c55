# OWN CHECKS OF THE GATED LEVELS
# Release 1.0's checks on the gated layouts, as checks/pair.mk writes them
# for a partition and its top, and the clock check with a report of every
# gated clock net.
lp_equivalence = $(call gated_equivalence,$(1),$(2),$(3),$(4),$(5),$(6))
$(eval $(call pair_checks,LP,lp,gated))

# CLOCK CHECKS
$(eval $(call gated_clock_checks,LP,lp,gated))
