run,level,cells,stage,wns_ns,worst_ns,tns_ns,hold_ns,overflow,drc,cell_um2,util_pct,note
001a,acq_part,26499,floorplan,,,,,,-,454977,51.52,pin cluster at 1.92 um sets the width
001b,acq_part,,place,0.000,0.457,0.000,-0.593,,-,,74.52,pins at 1.44 um; core 1041.6 x 1043.3 um
002a,acq_part,,grt,-5.160,-5.160,,-0.618,1413,-,,,bank channel 40 um and column gap 10 um; layer adjustments
002b,acq_part,,grt,-9.029,-9.029,,-0.618,73,-,,,same placement; no layer adjustments
002c,acq_part,,place,-0.620,-0.620,,-0.587,,-,,74.73,50% density limit in the bank channel; global route failed
002d,acq_part,,grt,-0.945,-0.945,,-0.610,0,-,,,column gap 40 um; no layer adjustments
002e,acq_part,,grt,-3.211,-3.211,,-0.610,0,-,,,column gap 40 um; layer adjustments
002f,acq_part,,grt,-2.447,-2.447,,-0.599,0,-,,,bank channel 60 um and column gap 10 um
003,acq_part,25603,place,0.000,0.438,0.000,-0.612,0.099,-,542096,74.68,committed RTL; worst path 512x64 read
004,acq_top,12062,place,-1.793,-1.793,-331.362,0.109,0.100,-,288281,37.03,ring ports under the crossing bound with scan mode free; clock groups +1.386
005a,acq_part,25600,place,0.000,0.384,0.000,-0.563,0.099,-,540733,74.54,platform LEF and Liberty; early sign-off PARTIAL
005b,acq_top,11982,place,0.000,0.834,0.000,0.118,0.098,-,283551,36.44,ring clock mux held in the flow's constraints; early sign-off PARTIAL
005c,acq_part,25600,grt,-2.620,-2.620,,-0.572,0,-,,,trial global route without adjustments
005d,acq_top,11982,grt,0.000,0.971,,0.029,0,-,,,trial global route without adjustments
006a,acq_part,25587,place,0.000,0.370,0.000,-0.564,0.098,-,540132,64.37,outline sized with scan twins; 7 chains stitched
006b,acq_top,11793,place,0.000,0.960,0.000,0.084,0.100,-,280913,34.02,TAP and test control off the chains; 4 chains stitched
007,acq_part,25587,route,0.000,0.335,0.000,0.022,0,0,559686,,"first whole sign-off: fails clocks (235 ps slew), gatesim, record"
007b,acq_top,11793,route,0.000,0.755,0.000,-0.056,0,0,,,routing and slack checks only: hold on scan inputs into partitions
008a,acq_part,25587,route,0.000,0.255,0.000,0.094,6,0,556181,66.18,first route; estimates after the tree on layer values alone
008b,acq_part,25587,route,-0.300,-0.300,-4.092,0.084,6,0,552935,,estimates by the extraction rules; repair on global routes taken back on the test_mode tree
008c,acq_part,25587,route,0.000,0.169,0.000,0.085,6,0,556934,,repair on global routes spends area on speed; sign-off 235 ps clock slew at one moved flop
008d,acq_part,25587,route,0.000,0.323,0.000,0.092,5,0,558200,66.42,ports buffered and no register moves after the tree; sign-off slack electrical clocks pass (+0.282 / +0.045)
009a,acq_top,11793,route,0.000,0.778,0.000,0.102,0,0,,,root gates at the partition clock pins' centre; sign-off hold -0.056 on scan inputs into partitions in shift
009b,acq_top,11793,route,0.000,0.823,0.000,0.100,0,0,,,buffer after the top's root gate; crossing registers 0.090 ns late; taken out
009c,acq_top,11793,route,0.000,0.797,0.000,0.104,0,0,288891,,delay cells on the 28 partition scan inputs; sign-off slack electrical clocks pass (+0.701 / +0.065)
012a,acq_part,25625,route,0.000,0.335,0.000,0.110,0,0,560307,64.7,60 um bank channels and Metal1 kept out of the SRAM halos; whole sign-off PASS (+0.331 / +0.099)
012b,acq_top,11847,route,0.000,0.969,0.000,0.084,0,0,290171,34.0,core ring of 18 um in 50 um margins; shift-mode drop 0.601% / 0.709% of the top's 1.0%
014,acq_top,11993,route,0.000,0.511,0.000,0.103,0,0,294753,34.5,commit register and rpt_first; chains end off the ring clock; whole sign-off PASS (+0.360 / +0.069)
015a,acq_part,25625,route,0.000,0.335,0.000,0.110,0,0,560307,64.7,final limits; floorplan figure 61.92% (target 62.0%); release sign-off PASS (+0.331 / +0.099)
015b,acq_top,11993,route,0.000,0.511,0.000,0.103,0,0,294820,34.5,final limits and die-area goals met; release sign-off PASS (+0.360 / +0.069)
018,acq_top_eco,12316,eco route,0.000,0.510,0.000,0.103,0,0,295638,35.80,release 1.1 ECO on 1.0's routed top: 74 cells added (8 flops; 65 gates; 1 leaf buffer); 29 removed; none moved; utilization at the final stage
020a,acq_part_133,25835,route,-0.109,-0.109,,0.099,0,0,559135,,grade at 7.5 ns with release 1.0's settings; 512x64 read fails
020b,acq_part_133,25835,route,0.000,0.053,0.000,0.098,0,0,,,512x64 clock scheduled 0.258 ns ahead; coherent bank select limits
020c,acq_part_133,25835,route,-0.314,-0.314,,0.099,0,0,558387,,setup margin 0.3 ns; repair remaps the select into an inv_1 on 195 fF
020d,acq_part_133,25835,route,0.000,0.106,0.000,-0.022,0,0,566138,,data nets held to 0.6 ns slew; SRAM address hold short after the grt repair
020e,acq_part_133,25835,route,0.000,0.113,0.000,0.142,0,0,567742,,hold margin 0.15 ns; sign-off slack +0.030 / +0.129
020f,acq_part_133,25835,place,-1.844,-1.844,-60.524,-0.530,,-,,,BIST captures fenced beside their bank; rejected at placement
020g,acq_part_133,25835,route,0.000,0.083,0.000,0.112,0,0,566138,,the 512x64's emptied leaf and buffer removed
020h,acq_part_133,25835,route,0.000,0.141,0.000,0.126,0,0,570242,67.35,setup margin 0.2 ns; offset 0.286 ns; whole sign-off PASS (+0.138 / +0.113)
021a,acq_top_133,12022,route,0.000,0.364,0.000,0.065,0,0,,,grade top with release 1.0's top settings; sign-off slack +0.300 / +0.030
021b,acq_top_133,12022,route,0.000,0.233,0.000,0.126,0,0,,,hold margin 0.15 ns on run 020e's partition; sign-off slack +0.143 / +0.102
021c,acq_top_133,12018,route,0.000,0.434,0.000,0.142,0,0,292280,,as 021b on run 020h's partition; whole sign-off PASS (+0.349 / +0.122)
024,acq_top_eco acq_part,,route,,,,,,,,,power by unit and kind on the final netlists at typical: engine 131.246 mW in sign-off's window (sign-off 131.256; partition 27.363 against 27.432); 158.783 mW over a block of 9293 cycles (11805 nJ); 89.666 mW idle
027,acq_top_eco acq_part_133 acq_top_133,,route,,,,,,,,,stricter antenna deck on each final GDS: no marker on any rule; worst Ant.b ratio 198.9 / 196.6 / 199.9 against 200
025a,acq_part_lp,25442,route,0.000,0.400,0.000,0.111,0,0,554669,66.21,gated partition with release 1.1's settings; 20 gates on 1106 bits; 512x64 captures 0.146 ns after its clock; sign-off slack +0.341 / +0.069
025b,acq_part_lp,25442,route,0.000,0.181,0.000,0.069,0,0,552719,65.98,512x64 clock on a buffer of its own (0.029 ns from its captures); sign-off slack +0.114 / +0.019
025c,acq_part_lp,25442,route,0.000,0.281,0.000,0.144,0,0,556905,66.48,hold margin 0.15 ns and setup margin 0.2 ns; sign-off electrical fails (3.3 ns slew into bank 3's BIST done); slack +0.242 / +0.113
025d,acq_part_lp,25442,route,0.000,0.194,0.000,0.106,0,0,554807,66.23,hold margin 0.15 ns; sign-off setup -0.024 on the coherent bank select (9 endpoints); hold +0.072
025e,acq_part_lp,25442,route,0.000,0.251,0.000,0.141,0,0,565429,67.49,data nets held to 0.6 ns slew and hold margin 0.15 ns; sign-off slack +0.217 / +0.104 (slack; electrical and clocks pass)
026a,acq_top_lp,10029,route,0.000,0.716,0.000,0.096,0,0,280771,34.06,gated top with release 1.1's settings on run 025a's partition; 38 gates on 1954 bits; sign-off slack +0.526 / +0.027
026b,acq_top_lp,10029,route,0.000,0.950,0.000,0.092,0,0,281270,34.12,as 026a on run 025e's partition; crossing registers 0.100 ns from their mean (limit 0.1); sign-off slack +0.807 / +0.071
026c,acq_top_lp,10029,route,0.000,0.797,0.000,0.097,0,0,278679,33.80,buffer on each partition's clock pin; crossing registers 0.076 ns; sign-off slack +0.619 / +0.067 (slack; electrical and clocks pass)
025f,acq_part_lp,25442,route,0.000,0.087,0.000,0.118,0,0,563790,,as 025e at four threads with the recovery stage (653 cells downsized; setup on sign-off's maximum extraction +0.122 to +0.087); whole sign-off PASS (+0.187 / +0.116)
026d,acq_top_lp,10025,route,,,,,0,0,,,as 026c at four threads with recovery around 025f; crossing registers 0.118 ns from their mean (fails 0.1)
026e,acq_top_lp,10025,route,0.000,0.076,0.000,0.064,0,0,278570,,as 026d without the partition clock buffers; crossing registers 0.072 / 0.042 ns; recovery 355 cells (+0.797 to +0.076 on sign-off's maximum extraction); whole sign-off PASS (+0.103 / +0.068)
027b,acq_part_lp acq_top_lp,,route,,,,,,,,,stricter antenna deck on the gated levels' final GDS: no marker on any rule
029,all seven levels,,signoff,,,,,,,,,"release run of make signoff from a clean clone of a99d8ee: SIGNOFF PASS at all seven levels with --release; own checks, power and views pass; 88.8 minutes"
030a,acq_part_sp,25442,route,,,,,0,0,,,spare grid 180 um from the core's corner: 24 groups; registers in the bank channel 326 um from a group
030b,acq_part_sp,25442,route,0.000,0.108,0.000,0.118,0,0,,,grid on the bank channels: 31 groups; a group at the channel crossing; sign-off electrical 64.86 fF on a bank output (limit 64) after recovery
030c,acq_part_sp,25442,floorplan,,,,,,-,,,grid beside the crossing: 32 groups; die 1249647 um2 over the goal of 1249000
030d,acq_part_sp,25442,route,0.000,0.237,0.000,0.138,0,0,570954,,grid 180 x 186 centred with the crossing and the north pin strip clear: 29 groups; die 1244374 um2; sign-off all but record PASS (+0.214 / +0.128)
030e,acq_top_sp,10059,route,,,,,0,0,,,top with 25 groups without partition clock buffers: crossing registers 0.138 ns from their mean (fails 0.1)
030f,acq_top_sp,10059,route,0.000,0.598,0.000,0.090,0,0,286200,,partition clock buffers aimed 0.07 ns early (buf_8): crossing registers 0.068 / 0.028 ns; recovery to 0.2 ns (+0.423 to +0.341); sign-off all but record and levels PASS (+0.383 / +0.056)
031,acq_part_sp acq_top_sp,,signoff,,,,,,,,,recording runs: SIGNOFF PASS at both levels (+0.214 / +0.127 and +0.383 / +0.056); partition mutants 83.3% by the design's own bench alone (release bar 85%)
032,acq_top_mo,11051,route,0.000,0.643,0.000,0.091,0,0,286200,,"metal-only ECO on the spared top: 7 spares of group 15, 2 registers added and 1 mended in its cone, 4 revision nets moved, 31 nets rerouted, masks Via4 Metal4 Metal1 Via1 Via3 Metal3 Metal2 Via2; no cell added removed moved or resized"
033,acq_top_mo,11047,signoff,,,,,,,,,recording run: SIGNOFF PASS acq_top-mo (+0.383 / +0.056; every mode within 1 ps of the spared top; faults 4 of 4); own checks pass
034,acq_part_sp acq_top_sp acq_top_mo,,route,,,,,,,,,"power of the spared engine in four windows (block 9104 nJ, idle 3.23 mW, read-out window 10615 nJ); strict antenna deck: no marker on the three GDS"
035,all ten levels,,signoff,,,,,,,,,release run of make -j2 signoff from a clean clone of 5a63401: SIGNOFF PASS at all ten levels with --release; three own checks started too early under -j2 and passed after the ordering fix ee3da5c; 88.9 minutes
036a,acq_top_row,10102,place,0.000,1.228,0.000,-0.104,0.0995,-,296431,24.76,first placement of the derivative top without unit regions: every long path met by 1.3 ns or more; sorter and report buffer east of the middle at x = 3716 um
036b,acq_top_row,10102,grt,,,,,,-,,,regions with the report buffer at the east end: 1419 nets across the east inner SRAM against 906 tracks; global route overflowed (up to 398%)
036c,acq_top_row,10102,route,0.000,0.455,0.000,0.096,0,0,310105,,report entries and sorter at the middle (550 nets across the east inner SRAM); two delay cells a partition scan input; recovery +0.705 -> +0.262 ns; sign-off slack +0.179 / +0.014 ns and electrical pass
037,acq_top_row,10098,signoff,0.000,0.477,0.000,0.054,0,0,311850,26.05,recording run: SIGNOFF PASS acq_top-row (31 passed); partition clock buffers taken out (crossing balance 0.121 -> 0.068 ns slow); straps 10 um every 40 um (shift drop 1.181% -> 0.463% of the top at 1.25 times the load); own checks pass
038,all eleven levels,,signoff,,,,,,,,,release run of make -j2 signoff from a clean clone of 35410ed: SIGNOFF PASS at all eleven levels with --release; every own check and power-row passed; 104.4 minutes
039,all nine levels,,signoff,,,,,,,,,layout pass of the mended sources (RUNNING held by sorter_busy; MBIST run one tck after inject; scan-enable checks rest over each reset): make -j2 signoff --record on 6cc1648 gave SIGNOFF PASS at all nine levels and every own check passed; gated top with partition clock buffers (crossing 0.110 -> 0.053 ns); ECO stages of 1.1 and 1.4 out of the build
040,six levels,,signoff,,,,,,,,,function items of the mended sources on 528c664 (signoff --only lock/design/bench/gatesim/coverage/mutants): all passed at acq_part; acq_part-133; acq_part-lp; acq_part-sp; acq_top-lp; acq_top-sp; stricter antenna deck: 0 markers on the four new top layouts
041,all nine levels,,signoff,,,,,,,,,clean clone of 528c664 with an empty build folder: make -j2 signoff --release gave SIGNOFF PASS at all nine levels and every own check passed in 118 minutes; record item matched; DEF byte-identical and GDS equal by shape to run 039
042,acq_top_mo,,signoff,,,,,,,,,metal-only ECO on the mended spared top with spares chosen near their clocks (f98576e): stage summary and own checks pass; strict antenna 0 markers; sign-off fails equiv (2960 of 3058 registers reported differing); own equivalence proves the netlist equal once the two used spare flops carry the register names; stage stays outside the build
