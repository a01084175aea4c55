source flow/config.tcl
set stage $::env(STAGE)

read_libraries $corner
read_db $build/$stage.odb
read_constraints $::env(SDC)
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_place {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set inst_name [regsub {/[^/]+$} $name {}]
    set term [[$block findInst $inst_name] findITerm [regsub {^.*/} $name {}]]
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Worst path of a group, with the straight distance from its start to its end
proc long_path {label from to} {
  global handle
  set paths [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path for $label"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_place $start] x1 y1
  lassign [pin_place $end] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set line [format "%-34s %8.0f um %8.3f ns  %s -> %s" $label $length [get_property $path slack] \
    [get_full_name $start] [get_full_name $end]]
  puts $line
  puts $handle $line
}

proc registers {args} {
  return [get_cells -quiet -filter "is_sequential == true" $args]
}

# LONG PATHS
set handle [open $build/reports/${stage}_long_paths.txt w]
puts $handle [format "%-34s %11s %11s  %s" "path" "length" "slack" "start -> end"]
long_path "stream write to sram3" [registers u_smp_*] [get_pins u_smp_buf.u_sram3.u_macro/A_*]
foreach sram {sram0 sram3} {
  long_path "$sram read to its capture" [get_cells u_smp_buf.u_$sram.u_macro] [registers u_smp_buf.*]
}
long_path "sample buffer read to the source" [registers u_smp_buf.*] [registers u_bcast.*]
foreach index {0 1 2 3} {
  long_path "broadcast to u_part$index" [registers u_bcast.*] [get_pins u_part$index/seg_*]
  long_path "configuration to u_part$index" [registers u_*] [get_pins u_part$index/cfg_*]
}
foreach index {0 1 2 3} {
  long_path "read-out of u_part$index to the sorter" [get_pins u_part$index/pk_*] [registers u_peak.*]
}
long_path "read-out registers to the sorter" [registers u_peak.in_*] [registers u_peak.entry_* u_peak.move_*]
long_path "source to the broadcast registers" [registers u_bcast.*] [registers u_bcast.part_*]
long_path "sorted entries to the report buffer" [registers u_peak.entry_*] [registers u_peak.report_*]
long_path "report entries to the port registers" [registers u_peak.report_*] [registers u_peak.rpt_*]
long_path "report buffer to rpt ports" [registers u_peak.*] [get_ports rpt_*]
close $handle

# WHERE THE UNITS LIE
# Mean place of each group's registers
set handle [open $build/reports/${stage}_unit_places.txt w]
foreach {label pattern} {
  "skid buffer" u_smp_in.* "sample buffer captures" u_smp_buf.capture* "source" u_bcast.data_* 
  "broadcast registers" u_bcast.part_* "engine gate" u_gate_* "sequencer" u_seq.*
  "read-out registers" u_peak.in_* "sorter" u_peak.entry_* "report entries" u_peak.report_* "report port registers" u_peak.rpt_*
  "ring node" u_ring.* "TAP" u_tap.* "test control" u_test.* "BIST" u_bist.* "code" u_code.*} {
  set xs {}
  set ys {}
  foreach cell [get_cells -quiet $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {[llength $xs] == 0} {
    error "no cells for $label"
  }
  set line [format "%-24s %6d cells  x %7.0f (%5.0f to %5.0f)  y %5.0f um" $label [llength $xs] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  puts $line
  puts $handle $line
}
close $handle
