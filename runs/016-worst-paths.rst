016 Worst paths of the signed-off levels
========================================

Both levels passed their whole sign-off in run 014, the partition with
+0.331 ns of setup and +0.099 ns of hold slack and the top with +0.360 ns and
+0.069 ns. This run names the paths behind those figures: the five worst setup
endpoints of each level at the slow corner and the five worst hold endpoints
at the fast corner, over the four modes, with what limits each and what we
would change first to gain margin. Nothing in the design or the flow was
changed.

The layouts are those of run 014, built from the RTL, constraints and flow of
commit dc0cc81. The checkout stood at 893aed8 when the sign-off runs below
started. The commits since dc0cc81 change none of the RTL, the constraints or
the scripts that built the layouts.

How the paths were timed
------------------------

We ran the slack check of each level alone::

  signoff run signoff/acq_part.toml --only slack -j 4 --out /var/cache/kangtega/paths/part
  signoff run signoff/acq_top.toml --only slack -j 4 --out /var/cache/kangtega/paths/top

Both pass with the figures of run 014::

  PASS  slack        84 of 84 items passed, 90 s
  figures: period_ns=8 setup_slack_ns=0.33093 hold_slack_ns=0.098813
  PASS  slack        96 of 96 items passed, 51 s
        note: timed by the project's Liberty views as given, not flat: acq_part
  figures: period_ns=8 setup_slack_ns=0.35987 hold_slack_ns=0.068984

Sign-off writes the worst slack and startpoint of every endpoint to
``timing/MODE/CORNER/sta.tsv`` in its output folder, but expands only five
paths per path group in ``setup.rpt`` and ``hold.rpt``. At the partition's
setup those five are all bits of the 512x64 read bus, and at the top's hold
three of them are data bits of one SRAM. We therefore ranked the endpoints of
``sta.tsv`` over the four modes, kept the worst bit of each register bus or
macro pin bus, and timed the paths that sign-off's reports lack in OpenSTA
ourselves. Partition setup rows 3 to 5 and top hold rows 4 and 5 come from
those sessions only, and the other rows are in sign-off's reports as well.

Each session reads the sign-off run's own database (``layout/final.odb``),
its SPEF of the corner, the Liberty files that the run read (its copy of the
512x64 view, and at the top the partition's views) and the committed SDC of
the mode, with ``TEST_PINS_HELD`` set in ``func`` as the sign-off
configuration sets it. The script is given at the end. We ran one session per
level, mode and corner, four at a time with one thread each, from the
project's root::

  LEVEL=acq_part RUN=/var/cache/kangtega/paths/part MODE=func CORNER=slow_1p08V_125C \
    ENDS='u_diff.pk_metric[31]$_DFFE_PN0P_/D ...' STARTS='u_diff.rdata_q* ...' \
    openroad -no_splash -threads 1 -exit paths.tcl

In all four modes at the slow and the fast corner, our worst setup and hold
slack equal sign-off's figures at both levels to the six decimals that both
print (32 figures). Every path below has the slack that ``sta.tsv`` gives for
its endpoint. With scan mode and scan enable left free in ``func``, the
partition's worst setup falls to +0.273 ns, so the agreement depends on
reading the constraints as sign-off does.

Paths
-----

Register names drop the suffix that synthesis appends to each flop
(``$_DFF_P_`` and the like). The ``func`` and ``bist`` modes have the same
clocks and constants, and every path timed in one has the same slack in the
other. Times are in ns.

Partition setup, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 4 10 22 24 8 32

   * - #
     - Mode
     - Start
     - End
     - Slack
     - Main delays
   * - 1
     - func, bist
     - ``u_diff.u_sram`` 512x64 ``A_DOUT[61]``
     - ``u_bist.u_mbist_diff.captured[61]``
     - 0.331
     - macro clock 1.256, access 6.764, buffer and scan bypass multiplexer
       0.292, capture clock 1.161, setup 0.324
   * - 2
     - func, bist
     - ``u_diff.u_sram`` 512x64 ``A_DOUT[61]``
     - ``u_diff.rdata_q[61]``
     - 0.331
     - the same net and clock leaf as row 1
   * - 3
     - func, bist
     - ``u_diff.smaller[2]``
     - ``u_diff.pk_metric[31]``
     - 0.513
     - clock to output 0.385, 43 cells of the sum 6.480, setup 0.318
   * - 4
     - func, bist
     - ``u_coh.cell3[0]``
     - ``u_coh.wdata_q[12]``
     - 0.641
     - clock to output 0.474, fan-out of the bank select 1.088,
       ``a22oi_1`` into 213 um 0.927, 23 cells of the add and saturation
       4.235, setup 0.341
   * - 5
     - func, bist
     - ``u_coh.bank[3].u_sram`` ``A_DOUT[25]``
     - ``u_bist.bank[3].u_mbist.captured[25]``
     - 0.655
     - macro clock 1.278, access 5.478, ``inv_1`` and ``o21ai_1`` over
       about 570 um 1.147, setup 0.466 at 0.48 ns slew

Partition hold, fast corner:

.. list-table::
   :header-rows: 1
   :widths: 4 10 22 24 8 32

   * - #
     - Mode
     - Start
     - End
     - Slack
     - Main delays
   * - 1
     - all four
     - port ``bist_inject``
     - ``u_ctl.inject_q``
     - 0.099
     - input delay 0 at the mean arrival 0.523, port delay cell 0.111,
       capture clock 0.586, hold -0.097
   * - 2
     - func, bist
     - ``u_coh.addr_q[27]``
     - ``u_coh.bank[3].u_sram`` ``A_ADDR[3]``
     - 0.099
     - clock to output 0.141, multiplexer 0.078, delay cell 0.252, macro
       hold 0.310, macro clock 0.011 late after reconvergence
   * - 3
     - func, bist
     - ``u_diff.addr_q[4]``
     - ``u_diff.u_sram`` 512x64 ``A_ADDR[4]``
     - 0.101
     - clock to output 0.138, multiplexer 0.094, delay cell 0.251, macro
       hold 0.320, macro clock 0.011 late
   * - 4
     - all four
     - port ``seg_data[16]``
     - ``u_ctl.data_q[16]``
     - 0.103
     - port delay cell 0.113, capture clock 0.060 after the mean, hold
       -0.099
   * - 5
     - shift, capture
     - ``u_bist.done``
     - ``u_bist.bank[2].u_mbist.captured[5]`` (scan data)
     - 0.103
     - clock to output 0.155 with no cell between, capture clock 0.099 late
       after reconvergence, hold -0.096

Top setup, slow corner. Each partition is timed by its Liberty view, so a
path into a partition ends at its pin with the view's setup.

.. list-table::
   :header-rows: 1
   :widths: 4 10 22 24 8 32

   * - #
     - Mode
     - Start
     - End
     - Slack
     - Main delays
   * - 1
     - func, bist
     - port ``scan_in[14]``
     - ``u_part2/scan_in[0]``
     - 0.360
     - input delay 3.2 after the mean arrival 2.049, port and buffers across
       the top 1.131, delay cell into 105 fF 1.189, partition clock pin
       0.713, view setup 0.536
   * - 2
     - func, bist
     - port ``scan_in[0]``
     - ``u_part0/scan_in[0]``
     - 0.386
     - port and buffers 1.113, delay cell 1.185, view setup 0.534
   * - 3
     - func, bist
     - port ``scan_in[21]``
     - ``u_part3/scan_in[0]``
     - 0.447
     - port and buffers 1.149, delay cell 1.087, view setup 0.537
   * - 4
     - func, bist
     - port ``scan_in[7]``
     - ``u_part1/scan_in[0]``
     - 0.612
     - port and buffers 0.925, delay cell 1.137, view setup 0.539
   * - 5
     - func, bist
     - ``u_smp_buf.u_sram2`` ``A_DOUT[15]``
     - ``u_bist.sram[2].u_mbist.captured[15]``
     - 0.709
     - macro clock 2.005, access 5.420, two ``buf_1`` and the bypass
       multiplexer over about 700 um 1.253, setup 0.393

Top hold, fast corner:

.. list-table::
   :header-rows: 1
   :widths: 4 10 22 24 8 32

   * - #
     - Mode
     - Start
     - End
     - Slack
     - Main delays
   * - 1
     - func, bist
     - ``u_bist.sram[3].u_mbist.addr[1]``
     - ``u_smp_buf.u_sram3`` ``A_ADDR[1]``
     - 0.069
     - clock to output 0.176, multiplexer and two buffers 0.307, macro hold
       0.329, macro clock 0.034 late after reconvergence
   * - 2
     - func, bist
     - ``u_bist.sram[1].u_mbist.addr[1]``
     - ``u_smp_buf.u_sram1`` ``A_ADDR[1]``
     - 0.085
     - clock to output 0.170, logic 0.291, macro hold 0.287, macro clock
       0.039 late
   * - 3
     - func, bist
     - ``u_bist.sram[2].u_mbist.element[2]``
     - ``u_smp_buf.u_sram2`` ``A_DIN[29]``
     - 0.088
     - clock to output 0.168, logic 0.317, macro hold 0.312, macro clock
       0.034 late
   * - 4
     - func, bist
     - ``u_bist.sram[1].u_mbist.element[0]``
     - ``u_smp_buf.u_sram1`` ``A_DIN[30]``
     - 0.090
     - clock to output 0.174, logic 0.317, macro hold 0.313, macro clock
       0.038 late
   * - 5
     - func, bist
     - ``u_bist.sram[3].u_mbist.element[2]``
     - ``u_smp_buf.u_sram3`` ``A_DIN[30]``
     - 0.097
     - clock to output 0.160, logic 0.338, macro hold 0.313, macro clock
       0.037 late

Rows 1 and 2 of the partition's setup share one net. Both are listed because
the BIST's capture flop and the functional one are different endpoints. The
next bits of the 512x64 read (60, 52, 54 and 56) are within 16 ps of row 1.
Beside row 5, ``u_coh.rdata_q[121]`` takes the same net at 0.655 ns, and
beside the top's row 5, ``u_smp_buf.capture[79]`` at 0.729 ns.

Causes and first changes in the partition
-----------------------------------------

- Setup rows 1 and 2. The 512x64 read binds as planned. The specification
  estimated 0.47 ns left after the derated access, the bypass multiplexer and
  the setup, and the layout leaves 0.33 ns, because the multiplexer, its
  buffer and the scan flop's setup take 0.62 ns. The macro and its capture
  flops part after ``clkbuf_1_0_0_clk``, high in the tree, so the derates on
  about 0.75 ns of tree that they do not share cost about 0.07 ns. We would
  first build the macro and its 128 capture flops as one subtree below a
  shared buffer near the leaves, with the flops' leaf later than the macro's
  by up to the 0.15 ns that the specification allows on this branch (about
  0.03 ns now). The paths onward from ``u_diff.rdata_q`` have 1.107 ns of
  slack and those from the BIST's captured bits 3.219 ns, so they can give the
  time. We estimate about 0.2 ns.
- Setup row 3. The metric ``larger + (smaller >> 1)`` has a stage of its own,
  and synthesis built it as a chain of 43 cells, which fits in 8 ns.
  We would split the sum over two cycles, the low half and its carry first,
  with a sixth valid stage in the metric pipeline. A read-out of 512 cells
  then takes one cycle more.
- Setup row 4. The coherent write data. The bank select ``cell3[0]`` takes
  1.09 ns to fan out, and an ``a22oi_1`` in the bank channel drives 213 um of
  wire to the next cell, above the bank row, at 0.95 ns of slew, which takes
  0.93 ns. The coherent loop writes three cycles after the read, so the RTL
  has no stage to spare. The repair on the global routes stops at its setup
  margin of 0.1 ns and leaves such a cell alone. We would raise that margin to
  about 0.7 ns in the partition. Only 140 endpoints have less slack than that,
  and 128 of them are on the 512x64 read, so the extra repair is small.
- Setup row 5. The upper bank row (banks 2 and 3, R0) has its pins on the
  channel side, but the read registers of its worst bits were placed above the
  row beside the datapath. Bit 25 of bank 3 runs from the pin at (819, 186) um
  through an ``inv_1`` in the channel and an ``o21ai_1`` in the gap between
  the columns to the flop at (500, 321) um. The worst read of bank 2 has 0.903
  ns. The lower banks' worst registers sit in the channel at their pins, and
  their reads have 1.126 ns (bank 1) and 1.366 ns (bank 0). We would place
  each bank's read registers and bypass multiplexer in the bank channel at its
  pins, where the specification puts every SRAM output register. The paths
  onward from ``u_coh.rdata_q`` have 1.58 ns of slack. The channel's placement
  density must be checked first, because its width was set by routing (run
  012).
- Hold rows 1 to 5 all sit at the flow's hold repair target of 0.1 ns. Rows 1
  and 4 are pin registers whose input delay is 0 at the mean clock arrival
  and whose flop is clocked 0.06 ns after it. Their real margin is the top's
  clock to output and wire, which only the flat timing across both levels
  shows. Rows 2 and 3 are SRAM address pins with 0.31 to 0.32 ns of macro
  hold, already behind a delay cell. Row 5 is a direct chain link into a flop
  clocked 0.10 ns later. We would raise the partition's hold margin from 0.1
  to 0.15 ns. Hold cells take 0.53% of its cell area against the 2% limit.

Causes and first changes at the top
-----------------------------------

- Setup rows 1 to 4 are the entries of chain 0 of each partition, timed in
  ``func`` and ``bist`` against the scan ports' budget of 3.2 ns. Inside the
  partition, ``scan_in[0]`` has no buffer at its pin. At placement the timing
  repair put ``rebuffer5585`` 650 um inside the pin on the 1.8 mm run to the
  chain's first flop (``u_bist.bank[0].u_mbist.addr[2]`` at (11, 139) um, in
  the corner away from the pins), and the port buffering at the clock tree
  stage added none there. Chain 0 has 17.9 mm of wire against 10.8 to 13.1 mm
  for the others. The partition's view therefore gives ``scan_in[0]`` 102 fF
  of pin capacitance against 4 to 6 fF for the other scan inputs, and 0.536 ns
  of setup against 0.150 ns at ``scan_in[6]`` (``u_part2``, sign-off's
  reading). At the top, the delay cell that each partition scan input has for
  hold in shift (run 009) drives that pin. In the flow's own report of the top
  it takes 1.174 ns into ``u_part2/scan_in[0]`` and 0.802 ns into
  ``u_part2/scan_in[6]``. We would first give ``scan_in[0]`` a buffer at its
  pin in the partition's flow and start chain 0 near the pin cluster, and then
  build the partition's views again. By the two pairs of figures above that is
  worth about 0.75 ns at these four pins (an estimate), and row 5 then binds.
  The shift-mode hold at these four pins has 0.55 to 0.62 ns today, and a
  lighter pin load makes the delay cell faster, so it must be read again.
- Setup row 5. Bit 15 of the sample buffer's SRAM 2 leaves the pin at (230,
  1339) um and is captured at (802, 1326) um in the channel below SRAM 3 and
  at (484, 1443) um by the BIST, through two ``buf_1`` and the bypass
  multiplexer. We would place each SRAM's capture registers along its own DOUT
  pins. The paths onward from ``u_smp_buf.capture`` have 3.79 ns of slack and
  those from the BIST's captured bits 3.68 ns.
- Hold rows 1 to 5 go from the BIST engine through the wrapper's multiplexer
  into address and data pins of the sample buffer SRAMs, which need 0.29 to
  0.33 ns of hold and are clocked 0.03 to 0.04 ns after their BIST registers
  once reconvergence is credited. The flow repaired row 1 to +0.103 ns on its
  own extraction. In sign-off's reading its data path is 0.026 ns faster and
  the macro's clock 0.009 ns later against the launch. We would raise the
  top's hold margin from 0.1 to 0.15 ns. Hold cells take 0.23% of the top's
  cell area.

Figures that differ
-------------------

Sign-off and our sessions agree. The flow's own final reports differ from
sign-off at the top, as run 014 recorded:

==================================== ============ ============
Figure (top)                         flow, final  sign-off
==================================== ============ ============
setup row 1 (ns)                     +0.511       +0.360
mean clock arrival of budget (ns)    1.957        2.049
port to partition pin (ns)           2.231        2.328
hold row 1 (ns)                      +0.103       +0.069
==================================== ============ ============

Not done or not checked
-----------------------

- No change above was made or tried. Every gain is an estimate from the
  reports of this run and of the flow.
- The top times each partition by its Liberty view, as sign-off's note says.
  The flat timing across both levels was not run here, so the real hold
  margin of the partition's pin registers (hold rows 1 and 4) is not given.
- Only setup at the slow corner and hold at the fast corner were ranked.
  Recovery, removal and the output checks were ranked with them, and none
  reached the five. The typical corner was not timed in our sessions.
- Within a bus only the worst bit is listed.

Timing session
--------------

``paths.tcl``, run from the project's root with ``LEVEL``, ``RUN`` (the
sign-off output folder), ``MODE``, ``CORNER``, ``ENDS`` and ``STARTS`` set::

  set run $::env(RUN)
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram [string map {m40C m55C} $corner]

  # LIBRARIES, LAYOUT AND PARASITICS AS THE SIGN-OFF RUN READ THEM
  read_liberty $kit/sg13g2_stdcell_$corner.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib
  read_liberty $run/liberty$kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
  if {$::env(LEVEL) eq "acq_top"} {
    read_liberty build/acq_part/views/acq_part_[lindex [split $corner _] 0].lib
  }
  read_db $run/layout/final.odb
  read_spef $run/parasitics/$corner.spef

  # CONSTRAINTS
  # The port budgets count from the propagated tree, so the tree is marked
  # built, and the parasitics are read again after the SDC's loads.
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    set ::env(TEST_PINS_HELD) 1
  }
  source constraints/$::env(LEVEL)/$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $run/parasitics/$corner.spef

  # REPORTS
  set_cmd_units -time ns -capacitance fF
  puts [format "worst %s %s %s setup %.6f hold %.6f" $::env(LEVEL) $mode $corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  set side [expr {[string match fast* $corner] ? "min" : "max"}]
  foreach end [get_pins $::env(ENDS)] {
    report_checks -path_delay $side -to $end -format full_clock_expanded -fields {slew cap fanout} -digits 4
  }
  foreach start $::env(STARTS) {
    report_checks -path_delay max -from [get_cells $start] -format end -digits 4
  }
