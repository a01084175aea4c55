set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

# LIBRARIES
# Cells first, because the first library sets the units, then the SRAMs.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set boxes $::env(SYNTH_BLACKBOXES)
set options [list -top $top]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Keep each unit instantiated by the level's own file as a module in place, so
# that every cell carries its unit's name into layout and timing reports.
set units {}
foreach file $::env(SYNTH_FILES) {
  if {[file rootname [file tail $file]] ne $top} {
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match module} [regexp -all -inline -line {^\s*(acq_\w+)\s+(?:#\s*\(.*\)\s*)?u_\w+\s*\(} $text] {
    if {$module ni $boxes && $module ni $units} {
      lappend units $module
    }
  }
}
if {[llength $units] > 0} {
  set_keep_hierarchy -in_place {*}$units
}

# SETTINGS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where their enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# CLOCK GATES
# Off unless the level names its gate cell (SYNTH_CLOCK_GATE). Sets of fewer
# bits than the least keep their multiplexers, and the registers of the
# exceptions get no gate.
set gate_cell [expr {[info exists ::env(SYNTH_CLOCK_GATE)] ? $::env(SYNTH_CLOCK_GATE) : ""}]
if {$gate_cell ne ""} {
  set gating [list -cells $gate_cell -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)]
  if {$::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
    lappend gating -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
  }
  set_clock_gating {*}$gating

  # An enable that may be unknown while its registers are in reset is gated
  # only behind a reset that is timed to their clock. The constraints bound
  # each reset port by a maximum delay instead, which counts as an exception,
  # so here each port named in SYNTH_TIMED_RESETS is timed to its clock.
  foreach {port clock} $::env(SYNTH_TIMED_RESETS) {
    unset_path_exceptions -from [get_ports $port]
    set_input_delay 0.0 -clock $clock [get_ports $port]
  }
}

# BUILD
if {$gate_cell eq ""} {
  synthesize
} else {
  file delete -force $out/hints
  synthesize -stages $out/hints
  write_hints $out/hints
}

# REPORTS
report_results > $out/reports/synth_results.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_cell_usage > $out/reports/synth_cell_usage.txt

# Cells and area by unit, from the first level of each cell's name
set units_seen {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit "(own logic)"
  if {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  }
  if {$master in $boxes} {
    set unit "$name ($master)"
  }
  if {![info exists cells($unit)]} {
    lappend units_seen $unit
    set cells($unit) 0
    set flops($unit) 0
    set macros($unit) 0
    set area($unit) 0.0
  }
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  if {[string match "RM_IHPSG13_*" $master]} {
    incr macros($unit)
    continue
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + $cell_area}]
  if {[string match "sg13g2_*df*" $master]} {
    incr flops($unit)
  }
}
set handle [open $out/reports/synth_units.txt w]
puts $handle [format "%-32s %8s %8s %7s %12s" unit cells flops macros cell_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort $units_seen] {
  puts $handle [format "%-32s %8d %8d %7d %12.1f" $unit $cells($unit) $flops($unit) $macros($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $handle [format "%-32s %8d %8d %7s %12.1f" total $total_cells $total_flops "" $total_area]
close $handle

# Each gate with the register bits behind it, by enable
if {$gate_cell ne ""} {
  set handle [open $out/reports/synth_clock_gates.txt w]
  puts $handle [format "%-40s %-40s %6s" gate enable bits]
  set gates 0
  set bits 0
  foreach gate [get_cells -hierarchical -filter "ref_name == $gate_cell"] {
    set name [get_full_name $gate]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
    set enable [get_full_name [get_nets -of_objects [get_pins $name/GATE]]]
    puts $handle [format "%-40s %-40s %6d" $name $enable [llength $loads]]
    incr gates
    incr bits [llength $loads]
  }
  puts $handle [format "%-40s %-40s %6d" "total $gates" "" $bits]
  close $handle
}

# NETLIST
write_netlist -flat -paths $out/synth.v
