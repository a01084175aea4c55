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
# An output that drives nothing (an unused spare, the open cell of a revision
# pair) has no wire to extract and is counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set open_outputs 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set unannotated -1
  set partial -1
} elseif {$unannotated > 0} {
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set pin [get_pins -quiet [string trim $line]]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $pin] == 1 && ([llength $net] == 0 ||
          [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
        incr open_outputs
      }
    }
  }
  set unannotated [expr {$unannotated - $open_outputs}]
}
