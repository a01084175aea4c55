set netlist [lindex $argv 0]
set out [lindex $argv 1]
set macro [lindex $argv 2]

# A copy of the netlist in which the top data input bit of one SRAM macro is
# tied low, so that every word of that SRAM reads back with that bit at 0.
set handle [open $netlist]
set text [read $handle]
close $handle

set start [string first " \\$macro " $text]
if {$start < 0} {
  error "no macro $macro in $netlist"
}
set end [string first ");" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.A_DIN\(\{[^,]*,} $instance ".A_DIN(\{1'b0," instance]} {
  error "the data input of $macro is not a list of bits"
}

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle [string replace $text $start $end $instance]
close $handle
puts "$out: A_DIN\[31\] of $macro tied low"
