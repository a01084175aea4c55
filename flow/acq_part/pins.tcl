# PINS BY INTERFACE
# One cluster at the east end of the north edge, which faces the band at the
# top, with the clock and reset in its middle.
set groups [list \
  [interface_ports {scan_in* scan_out* scan_en test_mode}] \
  [interface_ports {bist_*}] \
  [interface_ports {cfg_*}] \
  [interface_ports {seg_*}] \
  [interface_ports {clk rst_n}] \
  [interface_ports {pk_*}]]
set ports [concat {*}$groups]

set missing {}
foreach port [interface_ports *] {
  if {$port ni $ports} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  error "ports without an interface: $missing"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set cluster_end [expr {double([$core xMax]) / $dbu - $pin_corner_gap}]
set cluster_start [expr {$cluster_end - ([llength $ports] - 1) * $pin_pitch}]
place_port_row $ports top $cluster_start $pin_pitch
