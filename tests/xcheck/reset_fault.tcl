set netlist [lindex $argv 0]
set out [lindex $argv 1]
set instance [lindex $argv 2]

# A copy of the netlist in which the flop of one register is left without its
# reset, so that it keeps its unknown start value. The register is named as in
# the RTL, and the flop carries that name and a suffix of synthesis.
set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle

set inside 0
set tied 0
set copy {}
foreach line $lines {
  if {[string first " \\$instance\$" $line] >= 0} {
    set inside 1
  }
  if {$inside && [regsub {\.RESET_B\([^)]*\)} $line ".RESET_B(1'b1)" line]} {
    incr tied
  }
  if {$inside && [string match "*);" $line]} {
    set inside 0
  }
  lappend copy $line
}
if {$tied != 1} {
  error "found $tied reset pins on $instance, expected 1"
}

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle [join $copy "\n"]
close $handle
puts "$out: RESET_B of $instance tied high"
