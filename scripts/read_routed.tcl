source flow/config.tcl
set corner $::env(CORNER)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $build}]

proc read_corner_liberty {corner} {
  global platform sram_folder srams corners sram_corners
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $corners $corner].lib
  foreach sram $srams {
    set name ${sram}_[dict get $sram_corners $corner].lib
    read_liberty [lindex [glob -nocomplain $platform/lib/$name $sram_folder/lib/$name] 0]
  }
}

if {$level eq $partition} {
  # PARTITION
  # The routed layout as written ahead of extraction, with its own parasitics.
  read_lef $tech_lef
  read_lef $cell_lef
  foreach sram $srams {
    read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
  }
  read_corner_liberty $corner
  read_def $layout/final.def
  read_spef $layout/final.spef
  set partition_instances {}
} else {
  # FLAT TOP
  # No LEF and no partition view are read, so every partition instance links
  # to the partition's own routed netlist and is timed through its cells.
  set partition_layout $::env(PARTITION_LAYOUT)
  read_corner_liberty $corner
  read_verilog $layout/final.v
  read_verilog $partition_layout/final.v
  link_design $level
  read_spef $layout/final.spef
  set partition_instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
  foreach instance $partition_instances {
    read_spef -path $instance $partition_layout/final.spef
  }
}

# PARASITICS
# Every driver must have extracted wires, or a check would pass on ideal ones.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set unannotated -1
  set partial -1
}
