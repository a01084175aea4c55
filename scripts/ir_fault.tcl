source flow/config.tcl
set out $::env(OUT)
file mkdir $out

read_libraries slow
read_def $build/final.def
set block [ord::get_db_block]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# PLANTED FAULTS
# A partition keeps one TopMetal1 pin shape of each rail, and the top loses
# its three east taps of each rail.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set kept 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set east [expr {([$box xMin] + [$box xMax]) / 2 > $die_middle}]
      if {$level eq $partition ? $kept > 0 : $east} {
        odb::dbBox_destroy $box
      } else {
        incr kept
      }
    }
    if {[llength [$bpin getBoxes]] == 0} {
      odb::dbBPin_destroy $bpin
    }
  }
  puts "$net keeps $kept pin shapes"
}

write_def $out/final.def
file copy -force $build/final.spef $out/final.spef
