# KEEP-OUT
# The chip's process monitor takes the north-east corner of the die, so no
# cell and no wire of any layer may enter it.
set die [$block getDieArea]
set keepout_box [list \
  [expr {double([$die xMax]) / $dbu - $keepout_size}] [expr {double([$die yMax]) / $dbu - $keepout_size}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
create_blockage -region $keepout_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  create_obstruction -region $keepout_box -layer $layer
}
