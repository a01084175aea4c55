# HAND-OFF VIEWS OF THE SPARED LEVELS
# Release 1.0's rules and scripts, as for the gated levels
$(eval $(call pair_views,SP,sp,1.4))
