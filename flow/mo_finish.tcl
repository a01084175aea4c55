source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
read_db $build/mo_route.odb
read_constraints_after_tree $::env(SDC)

set block [ord::get_db_block]

# CELLS AGAINST THE BASE
# The base's fill stays where it is, and so does every other cell.
set handle [open $build/reports/mo_base_cells.txt]
set base_cells [split [string trim [read $handle]] "\n"]
close $handle
set differ {}
foreach item $base_cells {
  lassign $item name master x y orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend differ "$name removed"
    continue
  }
  lassign [$inst getLocation] now_x now_y
  set now [list [[$inst getMaster] getName] $now_x $now_y [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [list $master $x $y $orient $status]} {
    lappend differ "$name $master $x $y $orient $status, now $now"
  }
}
if {[llength [$block getInsts]] != [llength $base_cells]} {
  lappend differ "[llength [$block getInsts]] cells against [llength $base_cells] in the base"
}
if {[llength $differ] > 0} {
  error "cells differ from the base: [lrange $differ 0 9]"
}
check_placement

# CHECKS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]
report_utilization $build/reports/final_utilization.txt

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
set handle [open $build/reports/final_summary.txt w]
puts $handle "antenna_violations $antennas"
puts $handle "cells_changed 0"
close $handle
