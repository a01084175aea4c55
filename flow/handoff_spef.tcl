source flow/config.tcl

set handoff $build/handoff
set name [expr {$grade eq "" ? $level : "${level}_$grade"}]
file mkdir $handoff

# LAYOUT
# The routed level as its DEF, which the final stage writes from the same
# database and which sign-off extracts from as well. The cut resistances are
# the technology LEF's, not the estimates that the flow sets.
read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
}
if {$level ne $partition} {
  read_lef $partition_views/$partition.lef
}
read_def $build/final.def

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# RC CORNERS
# As in sign-off, one extraction with the flow's rules gives every corner:
# nominal for typical, all capacitance times 1.12 for the slow corner
# (maximum RC) and times 0.88 for the fast one (minimum RC), with the
# resistance as extracted. Each adjust_rc counts from the extracted values,
# so the factors do not compound.
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $handoff/${name}_$corner.spef
}
