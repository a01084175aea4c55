set log [lindex $argv 0]
set run [lindex $argv 1]
set pending_file signoff/pending

# UNKNOWN SIGNALS BY GROUP
# A group is a signal of the top, or of the partitions, with its bit index
# and partition number dropped (scan_out, part-pk_busy).
set handle [open $log]
set text [read $handle]
close $handle
set done [regexp -line {^XCHECK DONE } $text]
set groups [dict create]
foreach {match name first last count} [regexp -all -inline -line {^XCHECK UNKNOWN (\S+) first (\S+) ns last (\S+) ns in (\d+) } $text] {
  regsub {\[\d+\]$} $name "" base
  if {[regsub {^u_part\d+\.} $base "" base]} {
    set base part-$base
  }
  dict lappend groups xcheck-$run-$base [list $name $last]
}

set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^\\s*(xcheck-$run-\\S+)\\s" $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

# VERDICT
set failed 0
if {!$done} {
  puts [format "%-8s %-36s %s" FAIL xcheck-$run "the simulation did not complete ($log)"]
  incr failed
}
dict for {key signals} $groups {
  set latest 0.0
  foreach signal $signals {
    set latest [expr {max($latest, [lindex $signal 1])}]
  }
  set figure "[llength $signals] unknown ([lindex $signals 0 0] and others), the last at $latest ns"
  if {[llength $signals] == 1} {
    set figure "[lindex $signals 0 0] unknown, the last at $latest ns"
  }
  if {$key in $pending} {
    puts [format "%-8s %-36s %s" PENDING $key $figure]
  } else {
    puts [format "%-8s %-36s %s" FAIL $key $figure]
    incr failed
  }
}
foreach key $pending {
  if {![dict exists $groups $key]} {
    # A pending row under which nothing fails must go.
    puts [format "%-8s %-36s %s" STALE $key "no signal of this group is unknown"]
    incr failed
  }
}
puts "xcheck $run: $failed failed"
exit [expr {$failed > 0}]
