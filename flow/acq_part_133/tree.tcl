# SCHEDULED CLOCK OF THE 512X64
# The macro's clock pin leaves its leaf for a buffer of its own on an upper
# branch of the tree. Of the branches above the leaf and the buffer sizes,
# the pair whose arrival lies closest to the offset ahead of the capture
# registers is kept, and the stage stops if none lies within the tolerance.
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set block [ord::get_db_block]
set macro [lindex [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
set macro_inst [$block findInst $macro]
set clock_iterm [$macro_inst findITerm A_CLK]

set captures {}
foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -trace_arcs enabled] {
  set instance [regsub {/[^/]+$} [get_full_name $end] {}]
  set clock [get_pins -quiet $instance/CLK]
  if {[llength $clock] > 0} {
    lappend captures [get_full_name $clock]
  }
}
set captures [lsort -unique $captures]
proc capture_arrival {} {
  global captures
  set sum 0.0
  foreach pin $captures {
    set sum [expr {$sum + [mid_arrival $pin]}]
  }
  return [expr {$sum / [llength $captures]}]
}
set capture_at [capture_arrival]
set leaf_offset [expr {$capture_at - [mid_arrival $macro/A_CLK]}]
puts [format "512x64 %s: %d capture registers at %.3f ns, macro clock %.3f ns ahead on its leaf" \
  $macro [llength $captures] $capture_at $leaf_offset]

# Branches from the macro's leaf up to the root
set branches {}
set net [$clock_iterm getNet]
while {$net ne "NULL"} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {$net eq "NULL"} {
    break
  }
  lappend branches $net
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]] sram_clock_buffer]
set scheduled [odb::dbNet_create $block sram_clock_net]
$scheduled setSigType CLOCK
set leaf [$clock_iterm getNet]
$clock_iterm disconnect
$clock_iterm connect $scheduled
[$buffer findITerm X] connect $scheduled
set pin_box [$clock_iterm getBBox]
$buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [[$buffer getMaster] getHeight]}]
$buffer setPlacementStatus PLACED

set best {}
foreach branch $branches {
  foreach master $sram_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $branch
    estimate_parasitics -placement
    set offset [expr {[capture_arrival] - [mid_arrival $macro/A_CLK]}]
    puts [format "  off %s by %s: %.3f ns ahead" [$branch getName] $master $offset]
    set error [expr {abs($offset - $sram_clock_offset)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $branch $master $offset]
    }
  }
}
lassign $best error branch master offset
if {$best eq "" || $error > $sram_clock_tolerance} {
  error [format "no branch brings the 512x64's clock within %.2f ns of %.2f ns ahead (best %.3f)" \
    $sram_clock_tolerance $sram_clock_offset $offset]
}
$buffer swapMaster [[ord::get_db] findMaster $master]
set input [$buffer findITerm A]
$input disconnect
$input connect $branch

# A leaf left without sinks is removed with its buffer.
if {[llength [$leaf getITerms]] == 1} {
  set driver [[$leaf getFirstOutput] getInst]
  puts "Leaf [$leaf getName] drove only the 512x64, [$driver getName] removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $leaf
}
estimate_parasitics -placement
set offset [expr {[capture_arrival] - [mid_arrival $macro/A_CLK]}]
puts [format "512x64 clock off %s by %s, %.3f ns ahead of its captures" [$branch getName] $master $offset]
set handle [open $build/reports/sram_clock.txt w]
puts $handle [format "branch %s\nbuffer %s\noffset_ns %.3f\ntarget_ns %.2f\ntolerance_ns %.2f\nleaf_offset_ns %.3f" \
  [$branch getName] $master $offset $sram_clock_offset $sram_clock_tolerance $leaf_offset]
close $handle

# SLEW OF THE DATA NETS
set_max_transition $data_max_transition [current_design]
