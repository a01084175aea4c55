name,figure,value
acq_part,bench_block_cycles,9396
acq_part,bench_lastseg_from_ns,296220
acq_part,bench_lastseg_to_ns,304260
acq_part,cell_area_um2,560307
acq_part,core_area_um2,1.20963e+06
acq_part,die_area_um2,1.23589e+06
acq_part,excepted_endpoints,0
acq_part,exceptions,7
acq_part,hold_slack_ns,0.098813
acq_part,period_ns,8
acq_part,power_mw,27.4321
acq_part,setup_slack_ns,0.330935
acq_part,synth_cells,25625
acq_part,timed_endpoints,46447
acq_part,wire_length_um,1.39e+06
acq_part-133,bench_block_cycles,9395
acq_part-133,bench_lastseg_from_ns,277827
acq_part-133,bench_lastseg_to_ns,285363
acq_part-133,cell_area_um2,570242
acq_part-133,core_area_um2,1.2159e+06
acq_part-133,die_area_um2,1.24223e+06
acq_part-133,excepted_endpoints,0
acq_part-133,exceptions,7
acq_part-133,hold_slack_ns,0.113064
acq_part-133,period_ns,7.5
acq_part-133,power_mw,29.3934
acq_part-133,setup_slack_ns,0.137683
acq_part-133,synth_cells,25835
acq_part-133,timed_endpoints,46447
acq_part-133,wire_length_um,1.43581e+06
acq_part-lp,bench_block_cycles,9396
acq_part-lp,bench_lastseg_from_ns,296220
acq_part-lp,bench_lastseg_to_ns,304260
acq_part-lp,cell_area_um2,563790
acq_part-lp,core_area_um2,1.20699e+06
acq_part-lp,die_area_um2,1.23321e+06
acq_part-lp,excepted_endpoints,0
acq_part-lp,exceptions,7
acq_part-lp,hold_slack_ns,0.116102
acq_part-lp,period_ns,8
acq_part-lp,power_mw,23.354
acq_part-lp,setup_slack_ns,0.186756
acq_part-lp,synth_cells,25442
acq_part-lp,timed_endpoints,46547
acq_part-lp,wire_length_um,1.42484e+06
acq_part-sp,bench_block_cycles,9396
acq_part-sp,bench_lastseg_from_ns,296220
acq_part-sp,bench_lastseg_to_ns,304260
acq_part-sp,cell_area_um2,570954
acq_part-sp,core_area_um2,1.21802e+06
acq_part-sp,die_area_um2,1.24437e+06
acq_part-sp,excepted_endpoints,0
acq_part-sp,exceptions,7
acq_part-sp,hold_slack_ns,0.127498
acq_part-sp,period_ns,8
acq_part-sp,power_mw,22.9766
acq_part-sp,setup_slack_ns,0.214456
acq_part-sp,synth_cells,25442
acq_part-sp,timed_endpoints,46547
acq_part-sp,wire_length_um,1.40126e+06
acq_top,bench_block_cycles,9396
acq_top,bench_lastseg_from_ns,296220
acq_top,bench_lastseg_to_ns,304260
acq_top,cell_area_um2,290781
acq_top,core_area_um2,6.09526e+06
acq_top,die_area_um2,6.61594e+06
acq_top,excepted_endpoints,10696
acq_top,exceptions,46
acq_top,hold_slack_ns,0.080921
acq_top,max_delays_ns,8
acq_top,multicycles,17
acq_top,period_ns,8
acq_top,power_mw,130.602
acq_top,setup_slack_ns,0.84434
acq_top,synth_cells,11939
acq_top,timed_endpoints,33017
acq_top,wire_length_um,1.14821e+06
acq_top-133,bench_block_cycles,9395
acq_top-133,bench_lastseg_from_ns,277827
acq_top-133,bench_lastseg_to_ns,285363
acq_top-133,cell_area_um2,292752
acq_top-133,core_area_um2,6.12321e+06
acq_top-133,die_area_um2,6.64506e+06
acq_top-133,excepted_endpoints,10776
acq_top-133,exceptions,46
acq_top-133,hold_slack_ns,0.057002
acq_top-133,max_delays_ns,15.5
acq_top-133,multicycles,17
acq_top-133,period_ns,7.5
acq_top-133,power_mw,139.84
acq_top-133,setup_slack_ns,0.555597
acq_top-133,synth_cells,11973
acq_top-133,timed_endpoints,33121
acq_top-133,wire_length_um,1.18722e+06
acq_top-eco,bench_block_cycles,9396
acq_top-eco,bench_lastseg_from_ns,296220
acq_top-eco,bench_lastseg_to_ns,304260
acq_top-eco,cell_area_um2,295638
acq_top-eco,core_area_um2,6.09526e+06
acq_top-eco,die_area_um2,6.61594e+06
acq_top-eco,excepted_endpoints,10768
acq_top-eco,exceptions,46
acq_top-eco,hold_slack_ns,0.068985
acq_top-eco,max_delays_ns,8
acq_top-eco,multicycles,17
acq_top-eco,period_ns,8
acq_top-eco,power_mw,131.256
acq_top-eco,setup_slack_ns,0.35755
acq_top-eco,synth_cells,12312
acq_top-eco,timed_endpoints,33117
acq_top-eco,wire_length_um,1.13594e+06
acq_top-lp,bench_block_cycles,9396
acq_top-lp,bench_lastseg_from_ns,296220
acq_top-lp,bench_lastseg_to_ns,304260
acq_top-lp,cell_area_um2,279966
acq_top-lp,core_area_um2,6.0831e+06
acq_top-lp,die_area_um2,6.60328e+06
acq_top-lp,excepted_endpoints,11052
acq_top-lp,exceptions,46
acq_top-lp,hold_slack_ns,0.012603
acq_top-lp,max_delays_ns,8
acq_top-lp,multicycles,17
acq_top-lp,period_ns,8
acq_top-lp,power_mw,102.094
acq_top-lp,setup_slack_ns,0.409386
acq_top-lp,synth_cells,10482
acq_top-lp,timed_endpoints,33453
acq_top-lp,wire_length_um,1.09983e+06
acq_top-mo,bench_block_cycles,9396
acq_top-mo,bench_lastseg_from_ns,296220
acq_top-mo,bench_lastseg_to_ns,304260
acq_top-mo,cell_area_um2,286200
acq_top-mo,core_area_um2,6.13296e+06
acq_top-mo,die_area_um2,6.65522e+06
acq_top-mo,excepted_endpoints,11008
acq_top-mo,exceptions,46
acq_top-mo,hold_slack_ns,0.055651
acq_top-mo,max_delays_ns,8
acq_top-mo,multicycles,17
acq_top-mo,period_ns,8
acq_top-mo,power_mw,100.691
acq_top-mo,setup_slack_ns,0.382644
acq_top-mo,synth_cells,11047
acq_top-mo,timed_endpoints,33465
acq_top-mo,wire_length_um,1.14177e+06
acq_top-row,bench_block_cycles,9396
acq_top-row,bench_lastseg_from_ns,296220
acq_top-row,bench_lastseg_to_ns,304260
acq_top-row,cell_area_um2,310429
acq_top-row,core_area_um2,6.50873e+06
acq_top-row,die_area_um2,7.15485e+06
acq_top-row,excepted_endpoints,11880
acq_top-row,exceptions,46
acq_top-row,hold_slack_ns,0.022903
acq_top-row,max_delays_ns,8
acq_top-row,multicycles,17
acq_top-row,period_ns,8
acq_top-row,power_mw,102.15
acq_top-row,setup_slack_ns,0.332135
acq_top-row,synth_cells,10060
acq_top-row,timed_endpoints,33473
acq_top-row,wire_length_um,2.21657e+06
acq_top-sp,bench_block_cycles,9396
acq_top-sp,bench_lastseg_from_ns,296220
acq_top-sp,bench_lastseg_to_ns,304260
acq_top-sp,cell_area_um2,287103
acq_top-sp,core_area_um2,6.13296e+06
acq_top-sp,die_area_um2,6.65522e+06
acq_top-sp,excepted_endpoints,11004
acq_top-sp,exceptions,46
acq_top-sp,hold_slack_ns,0.075281
acq_top-sp,max_delays_ns,8
acq_top-sp,multicycles,17
acq_top-sp,period_ns,8
acq_top-sp,power_mw,100.597
acq_top-sp,setup_slack_ns,0.413945
acq_top-sp,synth_cells,10453
acq_top-sp,timed_endpoints,33453
acq_top-sp,wire_length_um,1.12029e+06
