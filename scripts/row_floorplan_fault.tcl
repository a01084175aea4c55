set fault $::env(FAULT)
set ::env(LEVEL) acq_top
set ::env(GRADE) row
set ::env(BUILD_DIR) [file dirname $::env(DEF)]
set ::env(THREADS) 1
set ::env(DONT_USE) {}
source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
}
read_lef $::env(PARTITION_VIEWS)/acq_part.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc move_by {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# ONE FAULT A COPY
switch $fault {
  wide {
    # The die grows east to 4,900 um.
    $die set_xhi [expr {[$die xMin] + 4900 * $dbu}]
    $block setDieArea $die
  }
  turned {
    set inst [$block findInst u_part1]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
  places {
    move_by [$block findInst u_part2] 0 [expr {-100 * $dbu}]
  }
  channel {
    move_by [$block findInst u_part3] [expr {30 * $dbu}] 0
  }
  crowded {
    # A logic cell in the channel between u_part1 and u_part2
    set east [[[$block findInst u_part1] getBBox] xMax]
    set north [[[$block findInst u_part1] getBBox] yMax]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        $inst setLocation [expr {$east + 5 * $dbu}] [expr {$north - 200 * $dbu}]
        puts "moved [$inst getName] into the channel"
        break
      }
    }
  }
  sram {
    # The westmost 256x32 under the middle of cluster A
    set sram ""
    foreach inst [$block getInsts] {
      if {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]] &&
          ($sram eq "" || [[$inst getBBox] xMin] < [[$sram getBBox] xMin])} {
        set sram $inst
      }
    }
    set edge [[[$block findInst u_part0] getBBox] xMax]
    lassign [$sram getLocation] x y
    $sram setPlacementStatus PLACED
    $sram setLocation [expr {$edge - [[$sram getBBox] getDX] / 2}] $y
    puts "moved [$sram getName] to x [expr {($edge - [[$sram getBBox] getDX] / 2) / double($dbu)}] um"
  }
  port {
    # smp_valid leaves the west edge for the south edge, under the die's middle
    set bpin [lindex [[$block findBTerm smp_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {min([$box getDX], [$box getDY])}]
    set depth [expr {max([$box getDX], [$box getDY])}]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $depth}]
  }
  rotated {
    # The westmost 256x32 turned a quarter
    foreach inst [$block getInsts] {
      if {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
      }
    }
  }
  keepout {
    # A logic cell 100 um from the die's north-east corner
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        $inst setLocation [expr {[$die xMax] - 100 * $dbu}] [expr {[$die yMax] - 100 * $dbu}]
        break
      }
    }
  }
  default {
    error "no fault $fault"
  }
}
puts "planted $fault"
write_def $::env(OUT)
