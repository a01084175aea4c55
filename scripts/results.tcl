set results {}

# A speed grade's keys carry the grade, so that signoff/pending can list a miss
# of the grade apart from release 1.0's.
set level_name [expr {$grade eq "" ? $level : "${level}_$grade"}]
set grade_key [expr {$grade eq "" ? "" : "-$grade"}]

# A mode's constraints, from the grade's own file where it has one
proc mode_constraints {mode} {
  global level grade
  set own constraints/${level}_$grade/$mode.sdc
  if {$grade ne "" && [file exists $own]} {
    return $own
  }
  return constraints/$level/$mode.sdc
}

proc result {key ok figure} {
  global results
  lappend results [list $key [expr {$ok ? "PASS" : "FAIL"}] $figure]
}

# VERDICT
# A failing item that signoff/pending lists under its own key (no colon) is
# pending, and a listed item that passes is stale, which fails as well. Rows
# for items that this session does not judge are left alone.
proc report_verdict {title} {
  global results
  set pending {}
  if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*([^\s:]+)\s} $line -> key]} {
        lappend pending $key
      }
    }
    close $handle
  }
  set failed 0
  if {[llength $results] == 0} {
    puts "FAIL     $title: nothing was judged"
    incr failed
  }
  foreach item $results {
    lassign $item key verdict figure
    if {$verdict eq "FAIL" && $key in $pending} {
      set verdict PENDING
    } elseif {$verdict eq "FAIL"} {
      incr failed
    } elseif {$key in $pending} {
      set verdict STALE
      incr failed
    }
    puts [format "%-8s %-44s %s" $verdict $key $figure]
  }
  puts "$title: $failed failed"
  exit [expr {$failed > 0}]
}
