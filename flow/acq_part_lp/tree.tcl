# 512X64 CLOCK
# The registers that capture the 512x64's read now sit behind clock gates, so
# their clock arrives up to 0.15 ns after the macro's, the limit between the
# macro and its captures. The macro's clock pin gets a buffer of its own on its
# leaf, of the size that brings it nearest to the middle of its captures.
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set macro [lindex [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
set captures {}
foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -trace_arcs enabled] {
  set clock [get_pins -quiet [regsub {/[^/]+$} [get_full_name $end] {}]/CLK]
  if {[llength $clock] > 0} {
    lappend captures [get_full_name $clock]
  }
}
set captures [lsort -unique $captures]

set arrivals [lmap pin $captures {mid_arrival $pin}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set middle [expr {($earliest + $latest) / 2.0}]
puts [format "512x64 %s: %d captures from %.3f to %.3f ns, macro clock at %.3f ns" \
  $macro [llength $captures] $earliest $latest [mid_arrival $macro/A_CLK]]

set buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -load_pins [get_pins $macro/A_CLK] \
  -buffer_name sram_clock_buffer -net_name sram_clock_net]
set best {}
foreach master $sram_clock_buffers {
  [[ord::get_db_block] findInst [get_full_name $buffer]] swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  set error [expr {abs([mid_arrival $macro/A_CLK] - $middle)}]
  puts [format "  by %s: %.3f ns from the middle" $master $error]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $master]
  }
}
lassign $best error master
[[ord::get_db_block] findInst [get_full_name $buffer]] swapMaster [[ord::get_db] findMaster $master]
estimate_parasitics -placement
set arrival [mid_arrival $macro/A_CLK]
set spread [expr {max(abs($latest - $arrival), abs($arrival - $earliest))}]
puts [format "512x64 clock by %s at %.3f ns, %.3f ns from its farthest capture" $master $arrival $spread]
set handle [open $build/reports/sram_clock.txt w]
puts $handle [format "buffer %s\nmacro_ns %.3f\ncapture_early_ns %.3f\ncapture_late_ns %.3f\nspread_ns %.3f" \
  $master $arrival $earliest $latest $spread]
close $handle

# SLEW OF THE DATA NETS
set_max_transition $data_max_transition [current_design]
