# Plants two floorplan faults in a copy of the placed top, for the check to find.
set views $::env(PARTITION_VIEWS)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/acq_top/place.def"}]
set ::env(LEVEL) acq_top
set ::env(BUILD_DIR) [file dirname $def]
set ::env(THREADS) 1
set ::env(DONT_USE) {}
source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
}
read_lef $views/acq_part.lef
read_def $def

# FAULTS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set turned [$block findInst u_part1]
$turned setPlacementStatus PLACED
$turned setOrient R0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$die xMax] - 100 * $dbu}] [expr {[$die yMax] - 100 * $dbu}]
    break
  }
}
write_def $::env(OUT)
