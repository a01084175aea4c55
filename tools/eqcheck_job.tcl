set level [lindex $argv 0]
set netlist [file normalize [lindex $argv 1]]
set work [lindex $argv 2]
set fault [expr {[llength $argv] > 3 ? [lindex $argv 3] : ""}]
set clocks $env(EQ_CLOCKS)
set libs $env(EQ_LIBS)
set boxes $env(EQ_BOXES)
set budget $env(EQ_BUDGET_S)

# The checker refuses a path through a symbolic link, and inputs that lie in
# its working folder, so it runs in the resolved folder with the inputs below.
file mkdir $work
set work [file normalize [exec realpath $work]]
file delete -force $work/in
file mkdir $work/in

# REFERENCE
# The RTL ties the scan outputs, which the stitched netlist drives, so they are
# left out on both sides.
set options [list --top $level -o $work/in/ref.v --findings $work/in/findings.txt --remove-port scan_out --threads 4]
foreach lib $libs {
  lappend options --lib $lib
}
foreach box $boxes {
  lappend options --blackbox $box
}
exec gatesyn ref {*}$options {*}$env(EQ_RTL) > $work/ref.log 2>@1

# NETLIST COPY
set handle [open $netlist]
set text [read $handle]
close $handle
set split [string first ");" $text]
set header [string range $text 0 $split+1]
set body [string range $text $split+2 end]
regsub -all {\n\s*scan_out,} $header "" header
regsub {,\s*scan_out\)} $header ")" header
regsub {\n\s*output\s+(\[\d+:\d+\]\s+)?scan_out;} $body "\n wire \\1scan_out;" body

# At the top the internal scan enable is a register of the test control, which
# the proof cannot hold from the scan_en port. The copy ties the scan enable
# pin of every scan flop low instead, which is functional mode. The register
# itself is still compared where it reaches the partitions.
# A netlist with inferred clock gates has their test pins on that register as
# well, and they are tied low the same way. The gates of the RTL's wrapper
# (u_cell) keep the test pin that the RTL gives them.
set held 0
set held_cells [list "sg13g2_sdf*"]
if {[info exists env(EQ_HINTS)] && $env(EQ_HINTS) ne ""} {
  lappend held_cells "sg13g2_slgcp_*"
}
if {$env(EQ_HOLD_SCAN_ENABLE)} {
  set lines {}
  set cell ""
  foreach line [split $body "\n"] {
    if {[regexp {^ (\S+) (\S+)} $line -> name instance]} {
      set cell $name
      set wrapped [string match {*.u_cell} $instance]
    }
    foreach pattern $held_cells {
      if {[string match $pattern $cell] && !($wrapped && $pattern ne "sg13g2_sdf*")} {
        incr held [regsub {\.SCE\([^)]*\)} $line ".SCE(1'b0)" line]
      }
    }
    lappend lines $line
  }
  set body [join $lines "\n"]
}

# PLANTED FAULT
# The first two-input AND of the named unit becomes an OR, in a netlist of
# layout or of synthesis, which indents its cells further.
if {$fault ne ""} {
  if {![regsub "\n(\\s+)sg13g2_and2_1 (\\\\$fault\\.)" $body "\n\\1sg13g2_or2_1 \\2" body]} {
    error "no AND cell in $fault to change"
  }
  puts "planted fault: first sg13g2_and2_1 of $fault is now sg13g2_or2_1"
}

set handle [open $work/in/net.v w]
puts -nonewline $handle $header$body
close $handle
puts "$level: [file tail $netlist] with scan_out removed, $held scan enable pins held low"

# HINTS
# A netlist with inferred clock gates is proved with the stages and hints of
# its synthesis, and with the keys that the hints ask the job for.
set hint_keys {}
if {[info exists env(EQ_HINTS)] && $env(EQ_HINTS) ne ""} {
  file copy $env(EQ_HINTS) $work/in/hints
  set handle [open $work/in/hints/hints.lec]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^# the job needs (\S+): (\S+)} $line -> key value]} {
      lappend hint_keys $key $value
    }
  }
  close $handle
}

# JOB
set quoted {}
foreach lib $libs {
  lappend quoted '$lib'
}
set clock_list {}
foreach clock $clocks {
  lappend clock_list '$clock'
}
set handle [open $work/job.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $handle "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $handle "verilog_design1_top: '$level'"
puts $handle "verilog_design2_top: '$level'"
puts $handle "liberty_files: \[[join $quoted {, }]\]"
puts $handle "mode: replace"
puts $handle "golden_x: free"
puts $handle "coarse_cells: true"
puts $handle "clock: \[[join $clock_list {, }]\]"
puts $handle "control_rule: off"
puts $handle "constants: {scan_en: 0}"
puts $handle "report_json: 'report.json'"
puts $handle "log_file: 'eqcheck.log'"
puts $handle "threads: 4"
puts $handle "budget_wall_s: $budget"
if {[file isdirectory $work/in/hints]} {
  puts $handle "hints: \['in/hints'\]"
  foreach {key value} $hint_keys {
    puts $handle "$key: $value"
  }
}
close $handle

# PROOF
# Only exit 0 is a proof. An undecided search ends with 2 and fails too.
cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml > $work/eqcheck.out 2>@1} message options]
set code 0
if {$status != 0} {
  set code 5
  if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set code [lindex [dict get $options -errorcode] 2]
  }
}
set seconds [expr {[clock seconds] - $start}]
set handle [open $work/eqcheck.out]
foreach line [split [read $handle] "\n"] {
  if {[regexp {Verdict: (.*)$} $line -> verdict]} {
    puts "$level: $verdict"
  }
}
close $handle
puts "$level: exit $code after $seconds s"
exit $code
