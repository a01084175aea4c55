set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
if {$level ne "acq_part"} {
  read_lef $::env(PARTITION_VIEWS)/acq_part.lef
}
read_def $build/$::env(STAGE).def

save_image -width 1400 $build/$::env(STAGE).png
