# SCAN INPUTS INTO THE PARTITIONS
# The partition clock pins lie at the ends of branches of up to 1.2 mm here,
# and on the first routed layout sign-off found scan_in[11] 7 ps short of
# hold into u_part1 in shift and capture at the fast corner, behind its one
# delay cell. Each partition scan input gets a second delay cell.
unset_dont_use $hold_cells
foreach name $scan_loads {
  lassign [split $name /] inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] -buffer_name hold_scan_second \
    -net_name hold_scan_second -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
  set_dont_touch $cell
}
set_dont_use $hold_cells
puts "Second delay cells on [llength $scan_loads] partition scan inputs"
detailed_placement
