lassign $argv source out

# PLANTED FAULT
# The wire into the 512x64's clock pin gets a resistance that delays the
# macro's clock by roughly the scheduled offset, as if the pin hung on a leaf
# beside its captures again. Nothing else changes.
set macro u_diff.u_sram.u_macro
set pin A_CLK
set ohms 60000.0

file mkdir $out
file copy -force $source/final.def $out/final.def
file copy -force $source/final.v $out/final.v

set handle [open $source/final.spef]
set text [read $handle]
close $handle
set header_end [string first "\n*D_NET" $text]
set names [dict create]
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text 0 $header_end]] {
  dict set names $name *$index
}
set escaped [regsub -all {[.$]} $macro {\\&}]
if {![dict exists $names $escaped]} {
  error "$macro is not in $source/final.spef"
}
set node [dict get $names $escaped]:$pin

set output [open $out/final.spef w]
set in_res 0
set hit 0
foreach line [split $text "\n"] {
  if {[string match {\*RES*} $line]} {
    set in_res 1
  } elseif {[string match {\*END*} $line]} {
    set in_res 0
  } elseif {$in_res && [llength $line] == 4 && $node in [lrange $line 1 2]} {
    set line "[lrange $line 0 2] $ohms"
    incr hit
  }
  puts $output $line
}
close $output
if {$hit == 0} {
  error "no wire into $macro/$pin in $source/final.spef"
}
puts "fault copy in $out: $hit wires into $macro/$pin at $ohms ohms"
