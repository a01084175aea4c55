# TOP STRAPS
add_pdn_stripe -grid core -layer TopMetal2 -width $top_metal2_width -pitch $top_metal2_pitch \
  -offset [expr {$top_metal2_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
define_pdn_grid -macro -name partition -cells [list $partition] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
