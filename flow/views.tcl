source flow/config.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $build/final.odb

# CONSTRAINTS FOR THE VIEWS
# The driving cells name the slow library and would enter every arc of the
# timing model, so the views are written from a copy without them.
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
file mkdir $partition_views
set handle [open $partition_views/views.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $handle $line
  }
}
close $handle
set ::clock_tree_built 1
read_sdc $partition_views/views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# VIEWS
write_timing_model -library_name ${level}_$corner $partition_views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $partition_views/$level.lef
}
