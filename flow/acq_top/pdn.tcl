# CORE RING
# Three taps an edge feed the whole height of the die. The ring's wide
# TopMetal1 sides join every TopMetal2 strap at both ends, so the current
# spreads along the die edge rather than through the thin TopMetal1 straps.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]

# TOP STRAPS
add_pdn_stripe -grid core -layer TopMetal2 -width $top_metal2_width -pitch $top_metal2_pitch \
  -offset [expr {$top_metal2_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
define_pdn_grid -macro -name partition -cells [list $partition] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
