source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
set start [expr {[info exists ::env(RECOVER_FROM)] ? $::env(RECOVER_FROM) : "route"}]
read_db $build/$start.odb
read_constraints_after_tree $::env(SDC)
stage_hook recover

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RECOVERY SETTINGS
# Setup is timed on sign-off's own extraction here, which read the routed
# partition of release 1.0 within 5 ps of sign-off. The margin leaves room for
# the new wires of the changed nets, which are routed after the sizing.
set recover_setup_margin 0.05
set recover_share 100
set slew_share 0.8               ;# of each slew limit, as the flow's repairs keep
foreach settings [level_settings recover.tcl] {
  source $settings
}

# SIGN-OFF PARASITICS
# Sign-off extracts with the platform's rules and the technology LEF's via
# resistance, where the platform's RC script has set a tenth of it, and scales
# the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
# same is done here, so that setup is timed on the maximum and hold on the
# minimum extraction. The database's via values are put back afterwards.
set capacitance_scale {slow 1.12 fast 0.88}
set lef_via_ohms [dict create]
set handle [open $tech_lef]
set layer ""
set cut 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
    set cut 1
  } elseif {$cut && ![dict exists $lef_via_ohms $layer] && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set lef_via_ohms $layer $ohms
  }
}
close $handle

proc read_signoff_parasitics {name} {
  global build platform tech lef_via_ohms capacitance_scale
  set held [dict create]
  dict for {layer ohms} $lef_via_ohms {
    set cut [$tech findLayer $layer]
    dict set held $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  dict for {layer ohms} $held {
    [$tech findLayer $layer] setResistance $ohms
  }
  set handle [open $build/$name.spef]
  set text [read $handle]
  close $handle
  dict for {corner scale} $capacitance_scale {
    set handle [open $build/${name}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner $build/${name}_$corner.spef
    file delete $build/${name}_$corner.spef
  }
  file delete $build/$name.spef
}

# FIGURES
# Slack at each corner, data pins over their slew limit, cell area without
# fill, and power with the timer's default activity. Sign-off's power check
# and the project's power script give the real figures.
proc slew_figures {corner} {
  with_output_to_variable text [list report_check_types -max_slew -violators -scenes $corner]
  set violators [regexp -all -line {\(VIOLATED\)\s*$} $text]
  with_output_to_variable text [list report_check_types -max_slew -scenes $corner -digits 4]
  set slack 0.0
  regexp -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+)} $text -> slack
  return [list $violators $slack]
}

proc total_power {corner} {
  with_output_to_variable text [list report_power -scene $corner -digits 4]
  if {[regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    return [expr {$watts * 1000.0}]
  }
  return -1
}

proc recovery_figures {} {
  global timing_corners
  set figures [dict create]
  foreach corner $timing_corners {
    dict set figures setup_worst_slack_ns/$corner [worst_slack -max -scene $corner]
    dict set figures setup_tns_ns/$corner [total_negative_slack -max -scene $corner]
    dict set figures hold_worst_slack_ns/$corner [worst_slack -min -scene $corner]
    dict set figures hold_tns_ns/$corner [total_negative_slack -min -scene $corner]
    lassign [slew_figures $corner] violators slack
    dict set figures slew_violators/$corner $violators
    dict set figures slew_worst_slack_ns/$corner $slack
  }
  dict set figures standard_cell_um2 [expr {[standard_cell_area] - [filler_area]}]
  dict set figures power_mw/slow [total_power slow]
  return $figures
}

# BEFORE
# Fill is taken out of a finished layout, so that resized cells can move.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filled [expr {[filler_area] > 0}]
if {$filled} {
  remove_fillers
}
read_signoff_parasitics recover_before
set before [recovery_figures]
report_checks -path_delay max -scene slow -group_path_count 20 -sort_by_slack -digits 3 \
  > $build/reports/recover_before_setup.txt
report_checks -path_delay min -scene fast -group_path_count 20 -sort_by_slack -digits 3 \
  > $build/reports/recover_before_hold.txt

# Masters and places as routed
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
  dict set places $inst [$inst getLocation]
}

# LAYER CAPACITY
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# POWER RECOVERY
global_route -start_incremental
repair_timing -recover_power $recover_share -setup_margin $recover_setup_margin -skip_cell_moves

proc resized_cells {} {
  global block masters
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend found $inst
    }
  }
  return $found
}

# A resized driver whose net passes the slew share of a limit gets its routed
# size back, so that recovery never spends the data slew limits.
set restored 0
foreach inst [resized_cells] {
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst 0.0
  foreach net [get_nets -quiet -of_objects $outputs] {
    foreach corner $timing_corners {
      with_output_to_variable text [list report_check_types -max_slew -net $net -scenes $corner -digits 4]
      foreach {line limit slew} [regexp -all -inline -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $text] {
        set worst [expr {max($worst, $slew / $limit)}]
      }
    }
  }
  if {$worst > $slew_share} {
    replace_cell [$inst getName] [dict get $masters $inst]
    incr restored
  }
}

# Hold is repaired only where the sizing made it worse than the flow's margin.
set cells_before [llength [$block getInsts]]
foreach corner $timing_corners {
  set least [expr {min([dict get $before hold_worst_slack_ns/$corner], $hold_margin)}]
  if {[worst_slack -min -scene $corner] < $least} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    break
  }
}

# PLACEMENT OF THE CHANGED CELLS
# Cells with their routed master and place are locked, so that only resized,
# added and moved cells are legalized.
proc as_routed {inst} {
  global masters places
  return [expr {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName] &&
    [dict get $places $inst] eq [$inst getLocation]}]
}

proc place_changed {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[as_routed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
place_changed

# Every net on a resized, moved or added cell loses its wires, because the
# pins under them have moved.
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  if {[as_routed $inst]} {
    continue
  }
  if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set resized [llength [resized_cells]]
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "Cells resized $resized ($restored given back their size), moved $moved, added $added; nets routed again [dict size $touched]"

# DETAILED ROUTE
detailed_route -output_drc $build/reports/recover_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -verbose 1
set antennas [check_antennas -report_file $build/reports/recover_antennas.txt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
      dict set masters $inst [[$inst getMaster] getName]
      dict set places $inst [$inst getLocation]
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  place_changed
  detailed_route -output_drc $build/reports/recover_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
  set antennas [check_antennas -report_file $build/reports/recover_antennas.txt]
}
set violations [detailed_route_num_drvs]

# FILL
if {$filled} {
  filler_placement $fill_cells
  global_connect
  check_placement
}

# OUTPUTS
write_db $build/recover.odb
write_def $build/recover.def

# AFTER
read_signoff_parasitics recover_after
set after [recovery_figures]
report_stage recover
set handle [open $build/reports/recover_summary.txt w]
puts $handle [format "%-28s %10s %10s" figure before after]
dict for {key value} $before {
  puts $handle [format "%-28s %10.3f %10.3f" $key $value [dict get $after $key]]
}
puts $handle "cells_resized $resized"
puts $handle "cells_size_restored $restored"
puts $handle "cells_moved $moved"
puts $handle "cells_added $added"
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
set handle [open $build/reports/recover_summary.txt]
puts [read $handle]
close $handle
