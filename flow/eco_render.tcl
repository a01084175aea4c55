set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
}
read_lef $::env(PARTITION_VIEWS)/acq_part.lef
read_def $build/final.def

# CHANGED AREA
# The box around every cell that the ECO added, with a margin
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {30 * $dbu}]
set box {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && ![string match *report_set* $name] && ![string match *read_set* $name]} {
    continue
  }
  lappend changed $inst
  set bbox [$inst getBBox]
  set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq ""} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
lassign $box x1 y1 x2 y2
set area [list [expr {double($x1 - $margin) / $dbu}] [expr {double($y1 - $margin) / $dbu}] \
  [expr {double($x2 + $margin) / $dbu}] [expr {double($y2 + $margin) / $dbu}]]

# New cells and the nets that the ECO made, over the placed cells, with the
# other wires, power and fill hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $changed {
  gui::highlight_inst [$inst getName] 0
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} {
    gui::highlight_net [$net getName] 1
  }
}

set width 1400
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -area $area -width $width $::env(OUT)
