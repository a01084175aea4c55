source flow/config.tcl
source flow/$level/macros.tcl

read_libraries $corner
read_verilog $build/synth.v
link_design $level

# CLOCK GATES FROM SYNTHESIS
# Joined before the outline is sized, since the join removes cells.
if {[info exists clock_gate_cell]} {
  source flow/clock_gates.tcl
  join_clock_gates
}

# OUTLINE
set cell_area [planned_cell_area]
if {[info exists spare_prefix]} {
  source flow/spares.tcl
  lassign [spare_outline $cell_area] spare_groups cell_area
}
lassign [core_size $cell_area] core_width core_height
set core_x [expr {ceil($core_margin / 0.48) * 0.48}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "Standard cells with scan flops %.0f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# The core snaps to the site grid, so the macros follow the core as built.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# TRACKS
foreach {layer x_pitch y_pitch} $tracks {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch
}
read_constraints $::env(SDC)

# MACROS
set keepouts {}
foreach macro [macro_plan $core_x $core_y $core_width $core_height] {
  lassign $macro name x y orient macro_width macro_height
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo [macro_halo [[$inst getMaster] getName]]
  lappend keepouts [clip_box [list [expr {$x - $halo}] [expr {$y - $halo}] \
    [expr {$x + $macro_width + $halo}] [expr {$y + $macro_height + $halo}]] \
    [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]]
  puts "Macro $name at $x $y $orient"
}

# Rows end at the macros, and each halo is a hard placement blockage. Row
# pieces left between the halos of two neighbours are removed as well, since
# no cell may stand there and the grid would leave their rails unfed.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach box $keepouts {
  create_blockage -region $box
}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set row_box [list [expr {double([$bounds xMin]) / $dbu}] [expr {double([$bounds yMin]) / $dbu}] \
    [expr {double([$bounds xMax]) / $dbu}] [expr {double([$bounds yMax]) / $dbu}]]
  set covered {}
  foreach box $keepouts {
    lassign [clip_box $box $row_box] x1 y1 x2 y2
    if {$x1 < $x2 && $y1 < $y2} {
      lappend covered [list $x1 $y1 $x2 $y2]
    }
  }
  set row_area [expr {([lindex $row_box 2] - [lindex $row_box 0]) * ([lindex $row_box 3] - [lindex $row_box 1])}]
  if {[llength $covered] > 0 && [union_area $covered] >= $row_area - 1e-6} {
    odb::dbRow_destroy $row
  }
}
if {[file exists flow/$level/guides.tcl]} {
  source flow/$level/guides.tcl
}

# SRAM EDGES
# The SRAMs' wide Metal1 shapes at their edges need 0.22 um of space, which
# their abstracts do not give the router, so Metal1 wires keep out of the halos.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set die [$block getDieArea]
set halo_dbu [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set bounds [$inst getBBox]
  odb::dbObstruction_create $block $metal1 \
    [expr {max([$die xMin], [$bounds xMin] - $halo_dbu)}] [expr {max([$die yMin], [$bounds yMin] - $halo_dbu)}] \
    [expr {min([$die xMax], [$bounds xMax] + $halo_dbu)}] [expr {min([$die yMax], [$bounds yMax] + $halo_dbu)}]
}

# PINS
source flow/$level/pins.tcl

# SPARE CELLS
if {[info exists spare_prefix]} {
  file mkdir $build/reports
  set placed [place_spare_groups $build/reports/spare_map.csv]
  if {$placed != $spare_groups} {
    error "$placed spare groups placed where the outline counted $spare_groups"
  }
}

# REPORTS
file mkdir $build/reports
report_utilization $build/reports/floorplan_utilization.txt
report_design_area
write_db $build/floorplan.odb
