# HAND-OFF VIEWS OF THE GRADE
# Release 1.0's rules and scripts write each grade level's views from its
# routed layout. The files carry the level's name (acq_part_133_slow.lib),
# while the LEF macro, the netlist module and the Liberty cell keep the
# module's name, and each library is named as in release 1.0 (acq_part_slow).
# The tester shifts and captures the grade at release 1.0's clocks, so those
# modes take release 1.0's constraints (checks/pair.mk).
$(eval $(call pair_views,GRADE,grade,1.2))
