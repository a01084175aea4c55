set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
}
if {$level ne "acq_part"} {
  read_lef $::env(PARTITION_VIEWS)/acq_part.lef
}
read_def $build/$::env(STAGE).def

set width 1400
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
set out $build/$::env(STAGE).png
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
save_image -width $width $out
