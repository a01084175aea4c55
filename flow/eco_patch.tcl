source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
read_db $::env(START_DIR)/final.odb
read_constraints_after_tree $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build/reports

# Names from the netlist carry bus brackets that the database escapes.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

# FILL
# The start's fill is taken out so that the new cells find room. It is placed
# again after routing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "Removed $fill_count fill cells"

# PATCH
# Dead gates go first, then the new nets and cells, then the connections.
set handle [open $build/eco_patch.txt]
set lines [split [read $handle] "\n"]
close $handle
set touched [dict create]
set removed {}
set added {}
set choices {}
foreach line $lines {
  set words [split [string trim $line]]
  set action [lindex $words 0]
  switch $action {
    remove {
      set inst [find_inst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "no cell [lindex $words 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
    net {
      if {[odb::dbNet_create $block [lindex $words 1]] eq "NULL"} {
        error "net [lindex $words 1] exists"
      }
    }
    cell {
      set name [string map {[ \\[ ] \\]} [lindex $words 1]]
      set master [$db findMaster [lindex $words 2]]
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "cannot create $name"
      }
      lappend added $inst
    }
    disconnect {
      set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    connect {
      set inst [find_inst [lindex $words 1]]
      set net [find_net [lindex $words 3]]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "cannot connect [lindex $words 1] [lindex $words 2] to [lindex $words 3]"
      }
      [$inst findITerm [lindex $words 2]] connect $net
      dict set touched [$net getName] 1
    }
    choose {
      lappend choices [lrange $words 1 end]
    }
  }
}

# Nets that lost every pin with the dead gates
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst]} {
    lappend start_cells $inst
  }
}
puts "Patch: [llength $removed] cells removed, [llength $added] cells added, $dropped nets dropped"
global_connect
write_db $build/eco_patch.odb

# PLACEMENT
# A new cell starts at the centre of the placed cells on its nets, then
# detailed placement finds it a legal site while every start cell is locked.
set placed [dict create]
foreach inst $start_cells {
  dict set placed $inst 1
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
          lassign [centre $neighbour] cx cy
          incr x $cx
          incr y $cy
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed $inst]} {
    error "no place found for [$inst getName]"
  }
}
foreach inst $start_cells {
  set status([$inst getName]) [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  if {$status([$inst getName]) eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# CLOCK AND RESET
# Each new flop takes the nearest net of the start tree with room for one
# more sink, among the nets whose function equals its pin's in the new
# netlist. A clock net must be a leaf, whose sinks are all clock pins, and
# no farther than the reach below.
set fanout_limit 8
set leaf_reach [expr {60 * $dbu}]
set hookups {}
set unclocked {}
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      return 0
    }
  }
  return 1
}

proc nearest_with_room {names here test} {
  global fanout_limit
  set best {}
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL" || [sink_count $net] >= $fanout_limit || ![{*}$test $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set far [distance $here [centre [$driver getInst]]]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $net $driver]
    }
  }
  return $best
}

proc any_net {net} {
  return 1
}

proc hook {inst pin best} {
  global hookups touched dbu
  lassign $best far net driver
  [$inst findITerm $pin] connect $net
  dict set touched [$net getName] 1
  lappend hookups [format "%s %s %s %s %d %.1f" [$inst getName] $pin [$net getName] [[$driver getInst] getName] \
    [sink_count $net] [expr {double($far) / $dbu}]]
}

foreach choice $choices {
  set inst [find_inst [lindex $choice 0]]
  set pin [lindex $choice 1]
  if {$pin eq "CLK"} {
    set best [nearest_with_room [lrange $choice 2 end] [centre $inst] is_leaf]
    if {$best eq "" || [lindex $best 0] > $leaf_reach} {
      lappend unclocked [list $inst [lrange $choice 2 end]]
      continue
    }
  } else {
    set best [nearest_with_room [lrange $choice 2 end] [centre $inst] any_net]
  }
  if {$best eq ""} {
    error "no net with room for $pin of [$inst getName]"
  }
  hook $inst $pin $best
}

# NEW LEAF
# Flops without a leaf in reach share one new leaf buffer, of the leaves'
# own cell, on the nearest branch net that drives leaf buffers and has room.
set leaf_buffers {}
if {[llength $unclocked] > $fanout_limit} {
  error "[llength $unclocked] flops without a leaf, more than one new buffer serves"
}
if {[llength $unclocked] > 0} {
  set x 0
  set y 0
  set names {}
  foreach item $unclocked {
    lassign [centre [lindex $item 0]] cx cy
    incr x $cx
    incr y $cy
    set names [concat $names [lindex $item 1]]
  }
  set here [list [expr {$x / [llength $unclocked]}] [expr {$y / [llength $unclocked]}]]
  proc is_branch {net} {
    set leaves 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || ![is_leaf [$output getNet]]} {
        return 0
      }
      incr leaves
    }
    return [expr {$leaves > 0}]
  }
  set best [nearest_with_room [lsort -unique $names] $here is_branch]
  if {$best eq ""} {
    error "no branch with room for a new leaf"
  }
  lassign $best far branch driver
  set sample [[lindex [$branch getITerms] 0] getInst]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      set sample [$iterm getInst]
      break
    }
  }
  set buffer [odb::dbInst_create $block [$sample getMaster] eco_clkbuf_leaf]
  set leaf [odb::dbNet_create $block eco_clknet_leaf]
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $leaf
  dict set touched [$branch getName] 1
  dict set touched [$leaf getName] 1
  $buffer setLocation {*}$here
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend leaf_buffers [format "%s %s %s %s %.1f" [$buffer getName] [[$buffer getMaster] getName] [$branch getName] \
    [[$driver getInst] getName] [expr {double($far) / $dbu}]]
  foreach item $unclocked {
    set inst [lindex $item 0]
    hook $inst CLK [list [distance [centre $inst] $here] $leaf [$buffer findITerm X]]
  }
  foreach inst [$block getInsts] {
    if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend relock $inst
    }
  }
  detailed_placement
  foreach inst $relock {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# SCAN ENABLE
# The nets that reach the scan enable pins of the start's flops form the
# enable tree, and the nearest with room takes each new flop.
set enable_nets [dict create]
foreach inst $start_cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      dict set enable_nets $net 1
    }
  }
}
foreach inst $added {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set here [centre $inst]
  set best {}
  foreach net [dict keys $enable_nets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [sink_count $net] >= $fanout_limit} {
      continue
    }
    set far [distance $here [centre [$driver getInst]]]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $net $driver]
    }
  }
  if {$best eq ""} {
    error "no scan enable net with room for [$inst getName]"
  }
  lassign $best far net driver
  [$inst findITerm SCE] connect $net
  dict set touched [$net getName] 1
  lappend hookups [format "%s SCE %s %s %d %.1f" [$inst getName] [$net getName] [[$driver getInst] getName] \
    [sink_count $net] [expr {double($far) / $dbu}]]
}

# SCAN CHAINS
# The new flops of each unit join the chain together, at the link nearest
# their centre. A link is a scan data pin and the flop that drives it, through
# buffers if repair put any there. The link after a synchronizer's first stage
# is passed over, because that stage must drive its own second stage alone.
proc link_sender {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Scan output port at the end of the chain that a net lies on. Repair
# buffers may stand on the way, between functional loads.
proc scan_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
      return [list net [[[$iterm getInst] findITerm Q] getNet]]
    }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
        set found [scan_next [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc chain_of {net} {
  for {set step 0} {$step < 100000} {incr step} {
    set found [scan_next $net 0]
    if {$found eq ""} {
      return -1
    }
    lassign $found kind item
    if {$kind eq "port"} {
      return [regsub -all {\D} $item {}]
    }
    set net $item
  }
  return -1
}

set chain_growth [dict create]
set groups [dict create]
foreach inst $added {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend groups [lindex [split [$inst getName] .] 0] $inst
  }
}
set links {}
foreach unit [lsort [dict keys $groups]] {
  set flops [dict get $groups $unit]
  set x 0
  set y 0
  foreach inst $flops {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set here [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  set best {}
  foreach receiver $start_cells {
    if {![string match sg13g2_sdf* [[$receiver getMaster] getName]]} {
      continue
    }
    set data [$receiver findITerm SCD]
    set net [$data getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sender [link_sender $net]
    if {$sender eq "NULL" || ![string match sg13g2_sdf* [[$sender getMaster] getName]]} {
      continue
    }
    if {[string match *sync.stage1* [$sender getName]]} {
      continue
    }
    if {[[$sender findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set far [expr {[distance $here [centre $sender]] + [distance $here [centre $receiver]]}]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $sender $receiver $net]
    }
  }
  lassign $best far sender receiver net
  # Flops in the order that walks from the sender to the receiver
  set start [centre $sender]
  set ordered [lsort -integer -index 0 [lmap inst $flops {list [distance $start [centre $inst]] $inst}]]
  set data [$receiver findITerm SCD]
  $data disconnect
  set feed $net
  foreach item $ordered {
    set inst [lindex $item 1]
    [$inst findITerm SCD] connect $feed
    dict set touched [$feed getName] 1
    set feed [[$inst findITerm Q] getNet]
  }
  $data connect $feed
  dict set touched [$feed getName] 1
  dict incr chain_growth [chain_of $feed] [llength $flops]
  lappend links [format "%s %s %s %d %.1f chain %s" $unit [$sender getName] [$receiver getName] [llength $flops] \
    [expr {double($far) / $dbu}] [chain_of $feed]]
}

# NETS TO ROUTE AGAIN
set handle [open $build/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

# REPORT
set handle [open $build/reports/eco_patch.txt w]
puts $handle "fill_removed $fill_count"
puts $handle "cells_removed [llength $removed]"
foreach item $removed {
  puts $handle "removed $item"
}
puts $handle "cells_added [llength $added]"
foreach inst $added {
  lassign [centre $inst] x y
  puts $handle [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach item $hookups {
  puts $handle "hookup $item"
}
foreach item $leaf_buffers {
  puts $handle "leaf_buffer $item"
}
foreach item $links {
  puts $handle "scan_link $item"
}
puts $handle "nets_touched [dict size $touched]"
close $handle

# SCAN RECORD
# The start's record with the new flops counted on their chains
set handle [open $::env(START_DIR)/reports/scan_chains.txt]
set record [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set handle [open $build/reports/scan_chains.txt w]
foreach line $record {
  if {[lindex $line 0] eq "chain" && [dict exists $chain_growth [lindex $line 1]]} {
    set line [lreplace $line 4 4 [expr {[lindex $line 4] + [dict get $chain_growth [lindex $line 1]]}]]
  }
  puts $handle $line
}
close $handle

global_connect
write_db $build/eco_place.odb
write_def $build/eco_place.def
