# SCAN INPUTS INTO THE PARTITIONS
# The scan inputs of the partition chains go from the top's ports straight to
# the partitions' pins. In shift their input delay counts from the edge of a
# domain that has no register at the top, which the functional constraints
# that the flow reads do not show, and sign-off found them 0.10 ns short of
# hold at the fast corner. Each gets one delay cell in front of its pin.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_loads {}
foreach port [get_ports scan_in*] {
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {[regexp {^u_part[0-9]+/scan_in\[[0-9]+\]$} [get_full_name $pin]]} {
      lappend scan_loads [get_full_name $pin]
    }
  }
}
unset_dont_use $hold_cells
foreach name $scan_loads {
  lassign [split $name /] inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] -buffer_name hold_scan \
    -net_name hold_scan -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
  set_dont_touch $cell
}
set_dont_use $hold_cells
puts "Delay cells on [llength $scan_loads] partition scan inputs"
detailed_placement
