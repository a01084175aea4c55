set out [lindex $argv 0]
set bench [lindex $argv 1]
set netlists [lrange $argv 2 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design [expr {[info exists env(DESIGN)] ? $env(DESIGN) : "design.json"}]
set sources [split [exec jq -r {.files[]} $design] "\n"]

# The SRAM models are read in their functional form, since the timing form
# takes its inputs from timing checks that are switched off. The cell models
# are library files, so only the cells that a design uses are built.
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle +define+FUNCTIONAL
puts $handle $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
puts $handle "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
puts $handle "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
puts $handle "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
puts $handle "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"

# DESIGN
# Either the RTL of the design description, or its package and the netlists.
if {[llength $netlists] == 0} {
  foreach file $sources {
    puts $handle $file
  }
} else {
  puts $handle [lsearch -inline -glob $sources *acq_pkg.sv]
  foreach netlist $netlists {
    if {![file exists $netlist]} {
      error "netlist $netlist is missing"
    }
    puts $handle $netlist
  }
}
puts $handle $bench
close $handle
