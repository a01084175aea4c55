source flow/config.tcl

read_libraries $corner
read_db $build/floorplan.odb

# SCAN ENABLE
set block [ord::get_db_block]
set enable NULL
lassign $scan_enable kind name pin
if {$kind eq "port"} {
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    set enable [$term getNet]
  }
} else {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set enable [[$inst findITerm $pin] getNet]
  }
}

# FLOP SWAP
# Each flop is built again from its scan twin under the same name, because
# the twins have two more pins and cannot simply swap masters. This runs on the
# database because the kit's scan_replace fails once a power grid exists. The
# scan data pins stay open until the chains are stitched.
set db [ord::get_db]
set swapped [dict create]
set flops 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set off_chain 0
  foreach pattern $non_scan {
    if {[string match $pattern [$inst getName]]} {
      set off_chain 1
    }
  }
  if {$off_chain} {
    incr kept
    continue
  }
  if {$enable eq "NULL"} {
    error "no scan enable net at $scan_enable"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable
  dict incr swapped $master
  incr flops
}

file mkdir $build/reports
set handle [open $build/reports/scan_swap.txt w]
foreach {master count} $swapped {
  puts $handle "$master [dict get $scan_twins $master] $count"
}
puts $handle "total $flops"
puts $handle "non-scan $kept"
close $handle
puts "Swapped $flops flops for scan flops"
if {$flops > 0} {
  puts "Scan enable net [$enable getName]"
}

# TEST PINS OF THE CLOCK GATES FROM SYNTHESIS
if {[info exists clock_gate_cell]} {
  source flow/clock_gates.tcl
  connect_gate_test_pins $enable
  report_clock_gates $build/reports/clock_gates.txt
}

write_db $build/scan.odb
