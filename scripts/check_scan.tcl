set level $::env(LEVEL)
set layout $::env(LAYOUT)
set pending_file signoff/pending
set reports [file dirname $layout]/reports
set partition_layout [expr {[info exists ::env(PARTITION_LAYOUT)] ? $::env(PARTITION_LAYOUT) : \
  "[file dirname [file dirname $layout]]/acq_part"}]
set partition_report $partition_layout/reports/scan_chains.txt
set max_length 1000
set max_spread 0.10

# DESIGN
# The flow's own settings and libraries, read as the flow reads them
set ::env(BUILD_DIR) [file dirname $layout]
set ::env(THREADS) 1
set ::env(DONT_USE) {}
source flow/config.tcl
set level_name [expr {$grade eq "" ? $level : "${level}_$grade"}]
read_libraries $corner
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

set block [ord::get_db_block]
set results {}

proc result {name ok figure} {
  global results
  lappend results [list $name [expr {$ok ? "PASS" : "FAIL"}] $figure]
}

# A clause naming at most four of the items, or nothing when there are none
proc some {label items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [join [lrange $items 0 3] ", "]
  if {[llength $items] > 4} {
    append shown " and [expr {[llength $items] - 4}] more"
  }
  return "; $label: $shown"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [master_of $inst]]
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [master_of $inst]]
}

proc is_lockup {inst} {
  return [string match sg13g2_dllrq_* [master_of $inst]]
}

# Cells that pass a level through, with the inversion they add
proc pass_through {inst} {
  switch -glob [master_of $inst] {
    sg13g2_buf_* - sg13g2_dlygate* { return {A 0} }
    sg13g2_inv_* { return {A 1} }
  }
  return {}
}

proc ports_like {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Where a net comes from through buffers and inverters, and whether it arrives inverted
proc source_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net $inverted]
    }
    set pass [pass_through [$driver getInst]]
    if {$pass eq ""} {
      return [list $net $inverted]
    }
    lassign $pass input inversion
    set inverted [expr {$inverted ^ $inversion}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
}

# SCAN ENABLE
lassign $scan_enable kind name pin
if {$kind eq "port"} {
  set enable_term [$block findBTerm $name]
  set enable [expr {$enable_term eq "NULL" ? "NULL" : [$enable_term getNet]}]
} else {
  set enable_inst [$block findInst $name]
  set enable [expr {$enable_inst eq "NULL" ? "NULL" : [[$enable_inst findITerm $pin] getNet]}]
}
if {$enable eq "NULL"} {
  puts "no scan enable net at $scan_enable"
  exit 1
}
set enable_source [lindex [source_of $enable] 0]

proc on_enable {iterm} {
  global enable_source
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [source_of $net] source inverted
  return [expr {$source eq $enable_source && !$inverted}]
}

# CLOCK DOMAINS IN SCAN MODE
# Inner clock gates take the scan enable on their test pin and are open while
# shifting. A gate with any other test pin is a root gate, and the ring clock
# mux passes the input that comes from a root gate.
proc clock_root {net} {
  global roots
  set id [$net getId]
  if {[info exists roots($id)]} {
    return $roots($id)
  }
  set root [list open [$net getName] 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list port [$bterm getName] 0]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set pass [pass_through $inst]
    if {$pass ne ""} {
      lassign $pass input inversion
      lassign [clock_root [[$inst findITerm $input] getNet]] kind name inverted
      set root [list $kind $name [expr {$inverted ^ $inversion}]]
    } elseif {[string match sg13g2_slgcp_* [master_of $inst]]} {
      if {[on_enable [$inst findITerm SCE]]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } else {
        set root [list gate [$inst getName] 0]
      }
    } elseif {[string match sg13g2_mux2_* [master_of $inst]]} {
      set gated {}
      foreach input {A0 A1} {
        set input_root [clock_root [[$inst findITerm $input] getNet]]
        if {[lindex $input_root 0] eq "gate"} {
          lappend gated $input_root
        }
      }
      set root [expr {[llength $gated] == 1 ? [lindex $gated 0] : [list mux [$inst getName] 0]}]
    } else {
      set root [list cell [$inst getName] 0]
    }
  }
  set roots($id) $root
  return $root
}

proc domain_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return {open none 0}
  }
  return [clock_root $net]
}

proc domain_name {root} {
  lassign $root kind name inverted
  return [expr {$inverted ? "$name (inverted)" : $name}]
}

# Stagger phase of a root gate: the top shifts first, then partitions 0 to 3.
proc phase_of {root} {
  lassign $root kind name inverted
  if {$kind ne "gate" || $inverted} {
    return -1
  }
  if {[string match *u_gate_top* $name]} {
    return 0
  }
  if {[regexp {u_gate_part(\d)} $name -> part]} {
    return [expr {$part + 1}]
  }
  return -1
}

# SPARE FLOPS
# An unused spare flop has its clock held by a tie cell of its own group, and
# stays off the chains. A spare that a metal change has put to use is clocked
# and is judged as every other flop.
proc unused_spare {inst} {
  global spare_prefix
  if {![info exists spare_prefix] || ![string match ${spare_prefix}* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match ${spare_prefix}* [[$driver getInst] getName]] &&
    [string match sg13g2_tielo [master_of [$driver getInst]]]}]
}

# FLOPS BY DOMAIN
set flop_domain [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    if {[unused_spare $inst]} {
      incr spare_flops
      continue
    }
    dict set flop_domain $inst [domain_of $inst CLK]
  }
}
set all_roots [dict values $flop_domain]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    lappend all_roots [domain_of $inst clk]
  }
}
set all_roots [lsort -unique $all_roots]
set gate_roots [lsearch -all -inline -index 0 $all_roots gate]
set scan_domains [expr {[llength $gate_roots] > 0 ? $gate_roots : $all_roots}]

# CHAIN SINKS
# What a net reaches through buffers and inverters that belongs to a chain: a
# scan data pin, a lockup latch, a partition's scan input or a scan output port.
proc scan_sinks {net {inverted 0}} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set pass [pass_through $inst]
    if {$pass ne ""} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[scan_sinks [$output getNet] [expr {$inverted ^ [lindex $pass 1]}]]
      }
    } elseif {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend sinks [list flop $inst $inverted]
    } elseif {$pin eq "D" && [is_lockup $inst]} {
      lappend sinks [list lockup $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend sinks [list partition [list $inst $pin] $inverted]
    }
  }
  return $sinks
}

# PARTITION CHAINS
set partition_lengths [dict create]
if {$level eq "acq_top"} {
  if {[file exists $partition_report]} {
    set handle [open $partition_report]
    foreach line [split [read $handle] "\n"] {
      if {[lindex $line 0] eq "chain"} {
        dict set partition_lengths [lindex $line 2] [lindex $line 4]
      }
    }
    close $handle
  }
}

# TRACE
set chains {}
set on_chain [dict create]
set lockups_used 0
set crossing_faults {}
set ports_in [ports_like scan_in*]
foreach port_in $ports_in {
  set net [[$block findBTerm $port_in] getNet]
  set length 0
  set elements {}
  set domains {}
  set sender {}
  set pending_lockup {}
  set parity 0
  set end "cut"
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set end [expr {[llength $sinks] == 0 ? "cut after [llength $elements] elements" : "forks into [llength $sinks] sinks"}]
      break
    }
    lassign [lindex $sinks 0] kind item inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "lockup"} {
      set pending_lockup [domain_of $item GATE_N]
      incr lockups_used
      lappend elements $item
      set net [[$item findITerm Q] getNet]
      continue
    }
    if {$kind eq "partition"} {
      lassign $item inst pin
      set receiver [domain_of $inst clk]
      set index [regsub {scan_in} $pin {}]
      if {![dict exists $partition_lengths "scan_in$index"]} {
        set end "partition pin [$inst getName]/$pin with no recorded chain"
        break
      }
      incr length [dict get $partition_lengths "scan_in$index"]
      set next [[$inst findITerm "scan_out$index"] getNet]
    } else {
      set inst $item
      if {[dict exists $on_chain $inst]} {
        set end "meets [$inst getName] a second time"
        break
      }
      dict set on_chain $inst $port_in
      set receiver [dict get $flop_domain $inst]
      incr length
      set next [[$inst findITerm Q] getNet]
    }

    # A change of domain needs a lockup latch on the sender's clock, and runs
    # from a later stagger phase into an earlier one.
    if {$sender ne "" && $receiver ne $sender} {
      set ok [expr {$pending_lockup eq $sender && [phase_of $sender] > [phase_of $receiver] && [phase_of $receiver] >= 0}]
      if {!$ok} {
        lappend crossing_faults "$port_in: [domain_name $sender] to [domain_name $receiver] at [$inst getName]"
      }
    }
    if {$receiver ni $domains} {
      lappend domains $receiver
    }
    set sender $receiver
    set pending_lockup {}
    lappend elements $inst
    if {$next eq "NULL"} {
      set end "cut at [$inst getName]"
      break
    }
    set net $next
  }
  lappend chains [list $port_in $end $length $domains $parity $elements]
}

# PORTS AND CHAINS
set bad {}
set ports_out [ports_like scan_out*]
foreach chain $chains {
  lassign $chain port_in end
  set expected [regsub scan_in $port_in scan_out]
  if {$end ne $expected} {
    lappend bad "$port_in: $end"
  }
}
result ports [expr {[llength $bad] == 0 && [llength $chains] > 0 && [llength $ports_in] == [llength $ports_out]}] \
  "[llength $ports_in] scan inputs, [llength $ports_out] scan outputs[some broken $bad]"

set inverting {}
foreach chain $chains {
  if {[lindex $chain 4]} {
    lappend inverting [lindex $chain 0]
  }
}
result polarity [expr {[llength $inverting] == 0}] "[llength $chains] chains[some inverting $inverting]"

# LENGTH AND BALANCE
set lengths [lmap chain $chains {lindex $chain 2}]
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
result length [expr {$longest <= $max_length && $shortest > 0}] "longest $longest flops, limit $max_length"
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
set scope [expr {$level eq "acq_top" ? "whole engine" : "partition"}]
result balance [expr {$spread <= $max_spread}] [format "%s: %d chains of %d to %d flops, spread %.1f%% of the shortest, limit %.0f%%" \
  $scope [llength $lengths] $shortest $longest [expr {100.0 * $spread}] [expr {100.0 * $max_spread}]]

# DOMAINS AND LOCKUPS
set mixed {}
foreach chain $chains {
  lassign $chain port_in end length domains
  foreach root $domains {
    if {$root ni $scan_domains} {
      lappend mixed "$port_in: [domain_name $root]"
    }
  }
}
result domains [expr {[llength $mixed] == 0 && [llength $crossing_faults] == 0}] \
  "scan domains [join [lmap root $scan_domains {domain_name $root}] {, }][some {off the scan domains} $mixed][some {crossings without a lockup latch} $crossing_faults]"
set lockups 0
foreach inst [$block getInsts] {
  if {[is_lockup $inst]} {
    incr lockups
  }
}
result lockups [expr {$lockups == $lockups_used}] "$lockups_used lockup latches on chains, $lockups in the layout"

# SYNCHRONIZERS
# A first stage must be followed on its chain by its own second stage, so
# that it drives nothing else.
set bad {}
set checked 0
foreach chain $chains {
  set elements [lindex $chain 5]
  for {set i 0} {$i < [llength $elements]} {incr i} {
    set inst [lindex $elements $i]
    if {![string match *sync.stage1* [$inst getName]]} {
      continue
    }
    incr checked
    set next [lindex $elements [expr {$i + 1}]]
    if {$next eq "" || ![is_flop $next] || [lindex [source_of [[$next findITerm D] getNet]] 0] ne [[$inst findITerm Q] getNet]} {
      lappend bad [$inst getName]
    }
  }
}
result synchronizers [expr {[llength $bad] == 0}] "$checked first stages on chains[some {not followed by their second stage} $bad]"

# EVERY FLOP ONCE
# Each scan flop is on one chain. A plain flop is allowed only where the
# level's settings name it as non-scan.
set missing {}
set unlisted {}
set non_scan_count [dict create]
dict for {inst root} $flop_domain {
  if {[dict exists $on_chain $inst]} {
    continue
  }
  if {[is_scan_flop $inst]} {
    lappend missing [$inst getName]
    continue
  }
  set listed 0
  foreach pattern $non_scan {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {$listed} {
    dict incr non_scan_count [domain_name $root]
  } else {
    lappend unlisted [$inst getName]
  }
}
set summary [lmap {name count} $non_scan_count {expr {"$count on $name"}}]
if {$spare_flops > 0} {
  lappend summary "$spare_flops unused spares"
}
result coverage [expr {[llength $missing] == 0 && [llength $unlisted] == 0 && [dict size $on_chain] > 0}] \
  "[dict size $on_chain] flops on chains[some {non-scan flops} $summary][some {scan flops on no chain} $missing][some {plain flops not listed as non-scan} $unlisted]"

# SCAN ENABLE
set bad 0
dict for {inst port} $on_chain {
  if {![on_enable [$inst findITerm SCE]]} {
    incr bad
  }
}
set parts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    incr parts
    if {![on_enable [$inst findITerm scan_en]]} {
      incr bad
    }
  }
}
result enable [expr {$bad == 0}] "[dict size $on_chain] chain flops and $parts partitions on [$enable_source getName], $bad not"

# RECORD OF THE STITCH
set record_file $reports/scan_chains.txt
set recorded [dict create]
if {[file exists $record_file]} {
  set handle [open $record_file]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      dict set recorded [lindex $line 2] [lindex $line 4]
    }
  }
  close $handle
}
set differ {}
foreach chain $chains {
  lassign $chain port_in end length domains parity elements
  set own 0
  foreach inst $elements {
    if {[is_flop $inst]} {
      incr own
    }
  }
  if {$own == 0} {
    continue
  }
  if {![dict exists $recorded $port_in] || [dict get $recorded $port_in] != $own} {
    lappend differ $port_in
  }
}
result record [expr {[file exists $record_file] && [dict size $recorded] > 0 && [llength $differ] == 0}] \
  "[dict size $recorded] chains in $record_file[some {traced lengths differ on} $differ]"

# VERDICT
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(scan-\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}
set failed 0
foreach item $results {
  lassign $item name verdict figure
  set key scan-$level_name-$name
  if {$verdict eq "FAIL" && $key in $pending} {
    set verdict PENDING
  } elseif {$verdict eq "FAIL"} {
    incr failed
  } elseif {$key in $pending} {
    # A pending row under which nothing fails must go.
    set verdict STALE
    incr failed
  }
  puts [format "%-8s %-28s %s" $verdict $key $figure]
}
foreach chain $chains {
  lassign $chain port_in end length domains
  puts [format "chain %-12s %5d flops  %s" $port_in $length [lmap root $domains {domain_name $root}]]
}
puts "scan check $level_name: $failed failed"
exit [expr {$failed > 0}]
