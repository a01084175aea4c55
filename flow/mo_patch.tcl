source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
read_db $::env(START_DIR)/final.odb
read_constraints_after_tree $::env(SDC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fanout_limit 8
file mkdir $build/reports

# Names from the netlist carry bus brackets that the database escapes.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the base"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# BASE CELLS
# Every cell of the base with its master, place, orientation and status, fill
# included, so that the final stage can show that none of them changed.
set handle [open $build/reports/mo_base_cells.txt w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
close $handle
set cell_count [llength [$block getInsts]]

# PATCH
# Only pins change: nets are made, pins leave their nets and join others.
# Spares, tie nets and revision cells are marked dont_touch in the base, so
# the mark comes off for the edit and goes back on after it.
set handle [open $build/mo_patch.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set touched [dict create]
set marked_insts {}
set marked_nets {}
proc release_mark {inst net} {
  global marked_insts marked_nets
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked_insts $inst
  }
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend marked_nets [$net getName]
  }
}

set counts [dict create net 0 disconnect 0 connect 0]
foreach line $lines {
  lassign $line action first second third
  switch $action {
    net {
      if {[odb::dbNet_create $block $first] eq "NULL"} {
        error "net $first exists"
      }
    }
    disconnect {
      set inst [find_inst $first]
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [[find_net $third] getName]} {
        error "$first/$second is not on $third in the base"
      }
      release_mark $inst $net
      dict set touched [$net getName] 1
      $iterm disconnect
    }
    connect {
      set inst [find_inst $first]
      set net [find_net $third]
      release_mark $inst $net
      [$inst findITerm $second] connect $net
      dict set touched [$net getName] 1
    }
    default {
      error "cannot read patch line: $line"
    }
  }
  dict incr counts $action
}

# Tie nets that lost their last input, and their wires, go.
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [sink_count $net] == 0 && [llength [$net getBTerms]] == 0} {
    if {[llength [$net getITerms]] > 1} {
      error "net $name has [llength [$net getITerms]] pins and no sink"
    }
    foreach iterm [$net getITerms] {
      release_mark [$iterm getInst] $net
      $iterm disconnect
    }
    puts "Dropped net $name"
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
foreach inst $marked_insts {
  $inst setDoNotTouch 1
}
foreach name $marked_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# CHECKS
if {[llength [$block getInsts]] != $cell_count} {
  error "the patch changed the cell count from $cell_count to [llength [$block getInsts]]"
}
set over {}
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[sink_count $net] > $fanout_limit} {
    lappend over "$name [sink_count $net]"
  }
}
if {[llength $over] > 0} {
  error "nets over $fanout_limit sinks: $over"
}
puts [format "Patch: %d nets made, %d pins taken off, %d pins put on, %d empty nets dropped, %d nets touched" \
  [dict get $counts net] [dict get $counts disconnect] [dict get $counts connect] $dropped [dict size $touched]]

# NETS TO ROUTE AGAIN
set handle [open $build/mo_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle

global_connect
estimate_parasitics -placement
report_stage mo_patch
write_db $build/mo_patch.odb
write_def $build/mo_patch.def
