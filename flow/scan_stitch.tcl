set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SCAN ENABLE
lassign $scan_enable kind name pin
if {$kind eq "port"} {
  set enable [[$block findBTerm $name] getNet]
} else {
  set enable [[[$block findInst $name] findITerm $pin] getNet]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net at the far end of a chain of buffers and inverter pairs, so that a
# buffered enable still counts as the enable. An odd count of inverters gives
# the source a trailing "inverted".
proc scan_source {net} {
  set inverted 0
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inverted ? [list $net inverted] : $net}]
}

set enable_source [scan_source $enable]

# CLOCK DOMAINS
# A flop's domain is the root that clocks it in scan mode: a clock gate whose
# test pin is not on the scan enable (a root gate of the stagger sequencer), or
# a port. Inner gates are open while shifting, so they are traced through, and
# the ring clock mux is traced to the input that comes from a root gate.
proc scan_clock_root {net} {
  global scan_roots enable_source
  set id [$net getId]
  if {[info exists scan_roots($id)]} {
    return $scan_roots($id)
  }
  set root [list none [$net getName]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list port [$bterm getName]]
    }
  }
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* {
        set root [scan_clock_root [[$inst findITerm A] getNet]]
      }
      sg13g2_inv_* {
        set root [concat [scan_clock_root [[$inst findITerm A] getNet]] inverted]
      }
      sg13g2_slgcp_* {
        set test [[$inst findITerm SCE] getNet]
        if {$test ne "NULL" && [scan_source $test] eq $enable_source} {
          set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        } else {
          set root [list gate [$inst getName]]
        }
      }
      sg13g2_mux2_* {
        set gated {}
        foreach input {A0 A1} {
          set input_root [scan_clock_root [[$inst findITerm $input] getNet]]
          if {[lindex $input_root 0] eq "gate"} {
            lappend gated $input_root
          }
        }
        if {[llength $gated] == 1} {
          set root [lindex $gated 0]
        } else {
          set root [list mux [$inst getName]]
        }
      }
      default {
        set root [list cell [$inst getName]]
      }
    }
  }
  set scan_roots($id) $root
  return $root
}

# A flop behind the ring clock mux runs on the ring clock in function, so its
# output would cross into the main clock's timing at a scan output port.
proc scan_behind_mux {net} {
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        return 1
      }
      default {
        return 0
      }
    }
  }
}

# FLOPS BY DOMAIN
# Flops that the swap kept plain are the level's non-scan flops. Every scan
# flop must share one domain, or a chain would cross stagger phases.
set flops_by_root [dict create]
set non_scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {[string match sg13g2_sdf* $master]} {
    dict lappend flops_by_root $root $inst
  } else {
    lappend non_scan_flops [list $inst $root]
  }
}
if {[dict size $flops_by_root] != 1} {
  error "scan flops in [dict size $flops_by_root] domains: [dict keys $flops_by_root]"
}
set domain [lindex [dict keys $flops_by_root] 0]

# SYNCHRONIZERS
# A first stage is followed on its chain by its own second stage, so that its
# output still drives that stage alone.
set second_stage [dict create]
foreach inst [dict get $flops_by_root $domain] {
  if {![string match *sync.stage1* [$inst getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "synchronizer stage [$inst getName] drives [llength $next] flops"
  }
  dict set second_stage [lindex $next 0] $inst
}

# Units that the ordering keeps whole, each at the centre of its cells
proc scan_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set units {}
foreach inst [dict get $flops_by_root $domain] {
  if {[string match *sync.stage1* [$inst getName]]} {
    continue
  }
  if {[dict exists $second_stage $inst]} {
    set cells [list [dict get $second_stage $inst] $inst]
  } else {
    set cells [list $inst]
  }
  lappend units [concat [scan_centre $cells] [list $cells]]
}

# ORDER
# A serpentine over lanes of whole rows. The lane height and direction that
# give the shortest path are taken, because flops gather in the datapaths and
# leave the macro areas empty.
proc scan_serpentine {units lane axis} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    if {$axis eq "y"} {
      lassign [list $y $x] x y
    }
    set band [expr {$y / $lane}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_path_length {units} {
  set length 0
  set previous {}
  foreach unit $units {
    lassign $unit x y
    if {$previous ne ""} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous $unit
  }
  return $length
}

set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set best {}
foreach axis {x y} {
  for {set rows 1} {$rows <= 16} {incr rows} {
    set order [scan_serpentine $units [expr {$rows * $row_pitch}] $axis]
    set length [scan_path_length $order]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $rows $axis $order]
    }
  }
}
lassign $best length lane_rows lane_axis order
puts [format "Scan order: lanes of %d rows along %s, %.0f um" $lane_rows $lane_axis [expr {double($length) / $dbu}]]

# SCAN PORTS
# Scan inputs that already reach a partition's pin, perhaps through the
# placer's buffers, belong to the partition's own chains.
proc scan_reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      if {$output ne "NULL" && [scan_reaches_block $output]} {
        return 1
      }
    }
  }
  return 0
}

set ports_in {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && ![scan_reaches_block [$bterm getNet]]} {
    lappend ports_in [$bterm getName]
  }
}
set ports_in [lsort -dictionary $ports_in]
set chain_count [llength $ports_in]
set total [llength [dict get $flops_by_root $domain]]
if {$chain_count == 0} {
  error "no scan_in ports"
}
if {$total > 1000 * $chain_count} {
  error "$total scan flops do not fit $chain_count chains of 1,000"
}

# CHAINS
# The path is cut into consecutive pieces of equal length, so each chain
# covers a band of the level.
set pieces {}
set piece {}
set flops 0
set remaining $total
foreach unit $order {
  if {[llength $piece] == 0} {
    set target [expr {round(double($remaining) / ($chain_count - [llength $pieces]))}]
  }
  lappend piece $unit
  incr flops [llength [lindex $unit 2]]
  if {$flops >= $target && [llength $pieces] < $chain_count - 1} {
    lappend pieces $piece
    incr remaining -$flops
    set piece {}
    set flops 0
  }
}
lappend pieces $piece

proc scan_port_centre {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The tie and buffers that held an output port low go once the port has a chain.
proc scan_prune {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [scan_driver $net]
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 && $driver ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} {
        scan_prune [$driver getInst]
      }
    }
  }
}

proc scan_place {inst near} {
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
}

# STITCH
set buffer [$db findMaster sg13g2_buf_2]
set reports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in [lindex $ports_in $chain]
  set port_out [regsub scan_in $port_in scan_out]
  if {[$block findBTerm $port_out] eq "NULL"} {
    error "no $port_out for $port_in"
  }
  set units [lindex $pieces $chain]
  set entry [scan_port_centre $port_in]
  set exit [scan_port_centre $port_out]
  set forward [expr {[scan_distance $entry [lindex $units 0]] + [scan_distance [lindex $units end] $exit]}]
  set backward [expr {[scan_distance $entry [lindex $units end]] + [scan_distance [lindex $units 0] $exit]}]
  if {$backward < $forward} {
    set units [lreverse $units]
  }
  # The chain ends on a flop with a working reset, so that its scan output is
  # known once reset has acted, and on the main clock in function; the nearest
  # such lone flop moves to the end.
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    set members [lindex $units $index 2]
    if {[llength $members] != 1} {
      continue
    }
    if {[scan_behind_mux [[[lindex $members 0] findITerm CLK] getNet]]} {
      continue
    }
    set reset [[lindex $members 0] findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    # Repair buffers and inverters stand between a tied reset pin and its tie.
    set driver [scan_driver [$reset getNet]]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
    break
  }
  set cells {}
  foreach unit $units {
    lappend cells {*}[lindex $unit 2]
  }

  set net [[$block findBTerm $port_in] getNet]
  foreach inst $cells {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  set port [$block findBTerm $port_out]
  set old [$port getNet]
  $port disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } else {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        $iterm disconnect
        scan_prune $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block $port_out]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block ${port_out}_chain]
  }
  $port connect $out_net
  set last [lindex $cells end]
  set port_buffer [odb::dbInst_create $block $buffer scan_out_buffer_[regsub -all {\D} $port_out {}]]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm X] connect $out_net
  scan_place $port_buffer $last

  set wire [expr {[scan_path_length $units] + [scan_distance $entry [lindex $units 0]] + [scan_distance [lindex $units end] $exit]}]
  lappend reports [list [regsub -all {\D} $port_in {}] $port_in $port_out [llength $cells] [expr {double($wire) / $dbu}]]
}

global_connect

# REPORT
file mkdir $build/reports
set handle [open $build/reports/scan_chains.txt w]
puts $handle "level $level"
puts $handle "domain [lindex $domain 1]"
puts $handle "scan_enable [[lindex $enable_source 0] getName]"
foreach item $reports {
  lassign $item chain port_in port_out count wire
  puts $handle [format "chain %d %s %s %d %.0f" $chain $port_in $port_out $count $wire]
  puts [format "Scan chain %d: %d flops, %.0f um" $chain $count $wire]
}
foreach item $non_scan_flops {
  lassign $item inst root
  puts $handle "non_scan [$inst getName] [lindex $root 1]"
}
close $handle
puts "Stitched $total flops into $chain_count chains, [llength $non_scan_flops] non-scan flops"
