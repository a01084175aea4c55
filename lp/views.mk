# HAND-OFF VIEWS OF THE GATED LEVELS
# Release 1.0's rules and scripts write each gated level's views from its
# routed layout (checks/pair.mk). The files carry the level's name
# (acq_part_lp_slow.lib), while the LEF macro, the netlist module and the
# Liberty cell keep the module's name.
$(eval $(call pair_views,LP,lp,1.3))
