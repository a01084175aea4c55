source flow/config.tcl

read_libraries $corner
read_db $build/floorplan.odb

# SCAN ENABLE
set block [ord::get_db_block]
set enable [$block findNet $scan_enable_net]
if {$enable eq "NULL"} {
  set found {}
  foreach net [$block getNets] {
    if {[string match "*$scan_enable_net" [$net getName]]} {
      lappend found $net
    }
  }
  if {[llength $found] == 1} {
    set enable [lindex $found 0]
  }
}

# FLOP SWAP
# Done on the database because the kit's scan_replace fails once a power grid
# exists. The scan data pins stay open until the chains are stitched.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set swapped [dict create]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  if {$enable eq "NULL"} {
    error "no single scan enable net matches $scan_enable_net"
  }
  set twin [$db findMaster [dict get $twins $master]]
  if {![$inst swapMaster $twin]} {
    error "cannot swap [$inst getName] to [$twin getName]"
  }
  [$inst findITerm SCE] connect $enable
  dict incr swapped $master
  incr flops
}

file mkdir $build/reports
set handle [open $build/reports/scan_swap.txt w]
foreach {master count} $swapped {
  puts $handle "$master [dict get $twins $master] $count"
}
puts $handle "total $flops"
close $handle
puts "Swapped $flops flops for scan flops"
if {$flops > 0} {
  puts "Scan enable net [$enable getName]"
}

write_db $build/scan.odb
