source flow/config.tcl
source flow/corners.tcl

set view $::env(VIEW)
set handoff $build/handoff
set scratch $build/handoff_work
file mkdir $scratch

# A speed grade's files carry the grade, while the LEF macro and the library
# keep the module's name.
set name [expr {$grade eq "" ? $level : "${level}_$grade"}]

switch $view {
  layout {
    # LEF ABSTRACT AND NETLISTS
    read_libraries slow
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $handoff/$name.lef

    # KEEP-OUT
    # The abstract blocks each used layer over the whole outline, but the
    # north-east keep-out holds none of our cells or wires and is left to the
    # chip, so each blockage is cut into the parts west and south of it.
    if {[info exists keepout_size]} {
      set die [[ord::get_db_block] getDieArea]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set width [expr {[$die dx] / double($dbu)}]
      set height [expr {[$die dy] / double($dbu)}]
      set west_edge [expr {$width - $keepout_size}]
      set south_edge [expr {$height - $keepout_size}]
      set handle [open $handoff/$name.lef]
      set text [read $handle]
      close $handle
      set whole [format {RECT\s+0 0 %s %s ;} [regsub -all {\.} [format %g $width] {\.}] [regsub -all {\.} [format %g $height] {\.}]]
      set parts [format "RECT 0 0 %g %g ;\n     RECT 0 %g %g %g ;" $width $south_edge $south_edge $west_edge $height]
      set count [regsub -all $whole $text $parts text]
      if {$count == 0} {
        error "no whole-outline blockage found in $handoff/$name.lef to cut the keep-out from"
      }
      set handle [open $handoff/$name.lef w]
      puts -nonewline $handle $text
      close $handle
      puts "keep-out cut from $count layer blockages"
    }
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    write_verilog -remove_cells $fill_cells $handoff/$name.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/${name}_pg.v
  }

  liberty {
    # TIMING MODEL OF ONE CORNER
    set corner $::env(CORNER)
    read_libraries $corner
    read_db $build/final.odb

    # The parasitics are read ahead of the constraints, so that the port
    # budgets count from a register chosen on extracted wires, and again after
    # them, because a port load set later is timed wrongly until then.
    read_spef $handoff/${name}_$corner.spef

    # The driving cells name the slow library and would enter every arc of
    # the model, so the model is written from a copy without them.
    set handle [open $::env(SDC)]
    set lines [split [read $handle] \n]
    close $handle
    set handle [open $scratch/liberty_$corner.sdc w]
    foreach line $lines {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $handle $line
      }
    }
    close $handle
    set ::clock_tree_built 1
    read_sdc $scratch/liberty_$corner.sdc
    set_propagated_clock [all_clocks]
    read_spef $handoff/${name}_$corner.spef
    write_timing_model -library_name ${level}_$corner $handoff/${name}_$corner.lib
  }

  sdc {
    # CONSTRAINTS OF ONE MODE
    # The port budgets count from the register nearest the mean clock arrival
    # at both timing corners, each with its own parasitics.
    set mode $::env(MODE)
    read_corner_libraries $timing_corners
    read_db $build/final.odb
    foreach corner $timing_corners {
      read_spef -corner $corner $handoff/${name}_$corner.spef
    }
    if {$mode eq "func"} {
      set ::env(TEST_PINS_HELD) 1
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    write_sdc $scratch/${name}_$mode.sdc

    # The writer names the first corner's library in every driving cell. The
    # name is dropped so that a session of any one corner finds the cell in
    # its own library, as it does with the committed constraints.
    set handle [open $scratch/${name}_$mode.sdc]
    set text [read $handle]
    close $handle
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set handle [open $handoff/${name}_$mode.sdc w]
    puts -nonewline $handle $text
    close $handle
  }

  default {
    error "unknown hand-off view $view"
  }
}
