024 Power baseline of release 1.1
=================================

Release 1.3 adds clock gates and enables, and its energy and idle targets are
set against release 1.1's engine (release 1.0's partition in release 1.1's
top). We measured that engine by unit and by kind in three windows with a
script of our own (``make power-baseline``, ``power/power.mk`` and
``scripts/power/``), after checking it against sign-off's figure in
sign-off's own window. Nothing in the layouts changed.

Method
------

We used the same netlists, parasitics, corner and activity as sign-off's
power check:

- Netlists ``build/acq_part/final.v`` and ``build/acq_top_eco/final.v``.
- Our own hand-off parasitics at typical RC, ``handoff/acq_part_typ.spef``
  and ``handoff/acq_top_typ.spef``, which ``flow/handoff_spef.tcl`` extracts
  from the final DEF. Apart from the date line they are the files that
  sign-off extracted for its own power run.
- The typical corner (``sg13g2_stdcell_typ_1p20V_25C`` and the SRAMs'
  ``typ_1p20V_25C`` Liberty) with the ``func`` constraints, scan mode and
  scan enable held off.
- The locked bench's workload run (``+test=workload``, ``clk`` at 8 ns) on
  both netlists at once, with every partition copy as the partition's
  netlist. The cells are zero-delay models written from the typical Liberty
  (``cell_models.py``), the SRAMs the kit's models. Registers without reset
  start at zero, as in sign-off's run. A SAIF trace counts the toggles and
  the time high of every pin.

The harness (``activity.cpp``) writes a snapshot of the counts at each
window edge in one run, and each window is the difference of two snapshots
(``saif_window.py``). It therefore holds the toggles inside the window and
nothing else. OpenROAD reads the window per pin (``read_saif``) and gives
each cell's power (``power.tcl``), with no clock defined, so that every pin
takes its simulated toggles. The run stops when the activity file
covers less than 95% of the pins, or when a driver has no parasitics.

Each cell is counted in one kind:

- Clock tree: cells whose every output carries a clock (tree buffers, the
  root and tap clock gates, the ring clock multiplexer), with the switching
  of the nets that they drive, register clock pins included.
- Register clock pins: the internal power that a register draws at its clock
  pin. We hold every other pin of the registers still at its own duty and
  take each register's internal power again. The library's clock-pin energy
  depends on the register's state, so it is higher in idle, where most
  registers hold zero, than while they toggle.
- Logic: the rest of each register (data pins, output and its net) and all
  other cells.
- SRAMs: internal power and output switching of the macros.
- Leakage of every cell.

A cell counts in the unit that its name starts with. A repair buffer or tie
without a unit takes the unit of its loads when they all lie in one, and
counts as outside otherwise. A tree cell without a unit is shared out in
proportion to the clock pins that it reaches, so the trunk is charged to
the units that it serves. At the top a partition's clock pin counts as one
sink outside the units. The engine is the top's own cells plus the four
partitions, each with the activity of its own copy.

Windows
-------

===================== ========= ========= ====== ===============================
Window                From (ns) To (ns)   Cycles Bench
===================== ========= ========= ====== ===============================
a: sign-off's window  296,220   304,260   1,005  workload
b: whole block        229,916   304,260   9,293  workload
c: idle               5,000     45,000    5,000  ``scripts/power/idle_tb.sv``
===================== ========= ========= ====== ===============================

The workload case runs dwells of N = 2. The bench reports each half release
of the sample buffer, the cycle after a half is released, in which
``smp_ready`` rises again. Sign-off's window runs from 10 to
1,015 cycles after the release of block 3, the second block of dwell 1, and
covers its half-rate last sweep. We take the block as the release interval
that ends with sign-off's window, from 1,015 cycles after the release of
block 2 (releases at cycles 27,724 and 37,017). In the sustained run each
such interval holds every step of a block once: 16 tap loads, 15 sweeps,
the last sweep with its differential update, 512 sample writes and 512
reads. The read-out of dwell 0 runs in the interval before, so the block
holds none. Intervals alternate between 9,293 and 9,396 cycles (the bench's
``block_cycles`` is the longer).

The idle bench drives only the ports of ``acq_top``: all three resets, with
``trst_n`` released first, then ``rst_n`` after 8 and ``ring_rst_n`` after 6
of their cycles. It reads IDCODE through the TAP and leaves ``tms`` low, so
the controller rests in Run-Test/Idle. ``clk`` runs at 8 ns, ``ring_clk`` at
20 ns and ``tck`` at 100 ns. There is no dwell, no read-out and no BIST. The
window starts after the IDCODE read, long past the 16-cycle flush that
follows ``rst_n``, and the bench fails if ``rpt_valid``, ``ring_out_valid``
or ``tdo`` leaves 0 in it.

Calibration
-----------

In window a the script agrees with sign-off to 0.3%::

  PASS partition u_part0                     27.363 mW, sign-off    27.432 mW, -0.25% (at most 3%)
  PASS engine, top and 4 x u_part0          130.830 mW, sign-off   131.256 mW, -0.32% (at most 3%)

=============================== ============ ============ ==========
Figure, window a                Our script   Sign-off     Difference
=============================== ============ ============ ==========
partition ``u_part0``           27.363 mW    27.432 mW    -0.25%
  clock tree cells              4.566        4.566        0.00%
  registers                     13.152       13.152       0.00%
  other cells                   4.233        4.288        -1.3%
  SRAMs                         5.412        5.426        -0.26%
top's own cells                 21.377       21.527       -0.70%
  registers                     14.869       15.019       -1.0%
engine, top and 4 x ``u_part0`` 130.830      131.256      -0.32%
engine, top and four copies     131.246      131.256      -0.01%
=============================== ============ ============ ==========

Sign-off counts each partition copy at ``u_part0``'s power, and its top
figure is its engine figure less four times 27.432 mW. The four copies draw
27.363, 27.496, 27.570 and 27.440 mW in this window. Our engine figures sum
the copies, each with its own activity. The block and idle figures below
count.

The layout tool's own power analysis gave the partition 22.80 mW in window
a, about half of each register's clock-pin energy, so the analysis runs in
OpenROAD (``tools/README.rst``).

Results
-------

================= ============ ============ ============================== =============
Window            Engine (mW)  Top (mW)     Partitions (mW)                Energy
================= ============ ============ ============================== =============
a: last segment   131.246      21.377       27.363 27.496 27.570 27.440    1,055 nJ
b: whole block    158.783      20.013       34.702 34.688 34.516 34.863    11,805 nJ
c: idle           89.666       20.027       17.410 each                    
================= ============ ============ ============================== =============

A block of 9,293 cycles takes 74.344 us, so it costs 158.783 mW x 74.344 us
= 11,805 nJ, of which 2,580 nJ fall in ``u_part0`` and 1,488 nJ in the
top's own cells. The block draws more than sign-off's window, because the
matched filter runs at full rate in 15 of its 16 sweeps.

Partition ``u_part0`` (mW):

============== ========== =================== ====== ===== ======= ======
Window a       Clock tree Register clock pins  Logic SRAMs Leakage  Total
============== ========== =================== ====== ===== ======= ======
u_ctl               0.219               0.635  0.083 0.000   0.000  0.937
u_nco               0.204               0.647  0.001 0.000   0.000  0.852
u_pmf               1.673               3.365  2.493 0.000   0.004  7.535
u_coh               0.590               1.196  1.056 2.548   0.001  5.390
u_diff              1.289               3.338  2.881 2.863   0.002 10.372
u_bist              0.592               1.481  0.151 0.000   0.000  2.224
outside             0.000               0.000  0.053 0.000   0.000  0.053
partition           4.566              10.661  6.718 5.411   0.008 27.363
============== ========== =================== ====== ===== ======= ======

============== ========== =================== ====== ===== ======= ======
Window b       Clock tree Register clock pins  Logic SRAMs Leakage  Total
============== ========== =================== ====== ===== ======= ======
u_ctl               0.219               0.592  0.113 0.000   0.000  0.924
u_nco               0.204               0.556  0.035 0.000   0.000  0.794
u_pmf               1.922               3.938 10.561 0.000   0.004 16.426
u_coh               0.590               1.276  1.503 5.310   0.001  8.679
u_diff              1.289               3.760  0.406 0.073   0.002  5.530
u_bist              0.592               1.538  0.132 0.000   0.000  2.263
outside             0.000               0.000  0.085 0.000   0.000  0.085
partition           4.816              11.660 12.836 5.383   0.008 34.702
============== ========== =================== ====== ===== ======= ======

============== ========== =================== ====== ===== ======= ======
Window c       Clock tree Register clock pins  Logic SRAMs Leakage  Total
============== ========== =================== ====== ===== ======= ======
u_ctl               0.219               0.675  0.000 0.000   0.000  0.894
u_nco               0.204               0.643  0.000 0.000   0.000  0.846
u_pmf               1.673               4.441  0.000 0.000   0.004  6.117
u_coh               0.590               1.531  0.000 0.000   0.001  2.122
u_diff              1.289               3.914  0.000 0.000   0.002  5.206
u_bist              0.592               1.632  0.000 0.000   0.000  2.224
outside             0.000               0.000  0.000 0.000   0.000  0.000
partition           4.566              12.836  0.000 0.000   0.007 17.410
============== ========== =================== ====== ===== ======= ======

Engine (mW), the top's units, then the four partitions together:

============== ========== =================== ====== ====== ======= =======
Window a       Clock tree Register clock pins  Logic  SRAMs Leakage   Total
============== ========== =================== ====== ====== ======= =======
u_test              0.119               0.083  0.016  0.000   0.000   0.218
u_tap               0.025               0.029  0.000  0.000   0.000   0.054
u_ring              0.716               1.957  0.081  0.000   0.001   2.754
u_smp_in            0.072               0.154  0.212  0.000   0.000   0.437
u_smp_buf           0.327               0.835  0.210  0.878   0.001   2.251
u_seq               0.200               0.558  0.060  0.000   0.000   0.818
u_code              0.158               0.450  0.034  0.000   0.000   0.642
u_bcast             0.806               2.378  0.193  0.000   0.000   3.378
u_peak              2.274               6.827  0.004  0.000   0.001   9.106
u_bist              0.416               1.195  0.000  0.000   0.000   1.611
outside             0.106               0.000  0.000  0.000   0.000   0.106
top                 5.219              14.467  0.809  0.878   0.004  21.377
4 partitions       18.264              42.621 27.211 21.742   0.031 109.869
engine             23.484              57.088 28.019 22.620   0.035 131.246
============== ========== =================== ====== ====== ======= =======

============== ========== =================== ====== ====== ======= =======
Window b       Clock tree Register clock pins  Logic  SRAMs Leakage   Total
============== ========== =================== ====== ====== ======= =======
u_test              0.119               0.083  0.016  0.000   0.000   0.218
u_tap               0.025               0.029  0.000  0.000   0.000   0.054
u_ring              0.716               1.957  0.081  0.000   0.001   2.755
u_smp_in            0.072               0.180  0.023  0.000   0.000   0.275
u_smp_buf           0.327               0.782  0.039  0.065   0.001   1.213
u_seq               0.200               0.554  0.065  0.000   0.000   0.820
u_code              0.158               0.424  0.071  0.000   0.000   0.653
u_bcast             0.806               2.170  0.276  0.000   0.000   3.252
u_peak              2.274               6.827  0.003  0.000   0.001   9.105
u_bist              0.416               1.136  0.009  0.000   0.000   1.561
outside             0.106               0.000  0.001  0.000   0.000   0.107
top                 5.219              14.142  0.583  0.065   0.004  20.013
4 partitions       19.263              46.641 51.231 21.603   0.031 138.770
engine             24.483              60.784 51.814 21.667   0.035 158.783
============== ========== =================== ====== ====== ======= =======

============== ========== =================== ====== ====== ======= =======
Window c       Clock tree Register clock pins  Logic  SRAMs Leakage   Total
============== ========== =================== ====== ====== ======= =======
u_test              0.119               0.083  0.016  0.000   0.000   0.218
u_tap               0.025               0.029  0.000  0.000   0.000   0.054
u_ring              0.716               1.949  0.013  0.000   0.001   2.678
u_smp_in            0.072               0.188  0.000  0.000   0.000   0.259
u_smp_buf           0.327               0.842  0.000  0.000   0.001   1.169
u_seq               0.200               0.595  0.000  0.000   0.000   0.795
u_code              0.158               0.477  0.000  0.000   0.000   0.635
u_bcast             0.806               2.472  0.000  0.000   0.000   3.278
u_peak              2.274               6.951  0.000  0.000   0.001   9.226
u_bist              0.416               1.190  0.000  0.000   0.000   1.606
outside             0.106               0.000  0.000  0.000   0.000   0.106
top                 5.220              14.774  0.029  0.000   0.004  20.027
4 partitions       18.264              51.345  0.000  0.000   0.030  69.639
engine             23.484              66.120  0.029  0.000   0.034  89.666
============== ========== =================== ====== ====== ======= =======

Where the gates go
------------------

In idle the engine draws 89.666 mW, and all but 0.063 mW of it is clock:
66.120 mW at register clock pins and 23.484 mW in the trees. Every unit's
registers take their clock in every cycle. Only the tap registers of the
matched filter stop, behind the one inner gate (``u_pmf``'s tree draws 1.922
mW over a block and 1.673 mW while that gate stays closed).

- Closing each partition's root gate in idle removes 4 x 17.410 = 69.64 mW.
- An inner gate for the top's engine units removes ``u_peak`` (9.226 mW),
  ``u_bcast`` (3.278), ``u_bist`` (1.606), ``u_smp_buf`` (1.169) and
  ``u_code`` (0.635), 15.91 mW in all.
- What the plan keeps running (``u_test``, ``u_tap``, ``u_ring``,
  ``u_smp_in``, ``u_seq``) draws 4.00 mW, against an idle target of 8.97 mW
  (10% of 89.666 mW). The ring domain alone draws 2.68 mW. The trunk above
  the root gates keeps running too, and our split charges part of it to the
  gated units, so the idle figure of release 1.3 will lie above 4.00 mW.

Over a block, clock power (tree and register clock pins) of the units that
hold their registers for most of the block:

- ``u_diff``: 5.049 mW of its 5.530 mW per partition. It works in one
  segment of sixteen, and its logic draws only 0.406 mW over the block.
- ``u_bist``: 2.130 mW of 2.263 per partition, and 1.552 mW at the top,
  with no BIST running.
- ``u_nco``: 0.760 mW of 0.794 per partition. It mixes only during the tap
  loads.
- ``u_peak``: 9.101 mW of 9.105. The sorter has no work in a block without a
  read-out and draws 0.003 mW of logic.
- ``u_bcast`` (2.976 mW of 3.252), ``u_smp_buf`` (1.109 of 1.213) and
  ``u_code`` (0.582 of 0.653).

Together this is about 47 mW (4 x 7.94 mW in the partitions and 15.32 mW at
the top), 30% of the block's 158.8 mW. The energy target of release 1.3 (15%
below 11,805 nJ, so at most 10,034 nJ) needs 23.8 mW of it on average. The
matched filter (``u_pmf``, 10.56 mW of logic) and the coherent unit
(``u_coh``) work in every sweep and gain little from gates. The SRAMs draw
21.7 mW and stay as they are.

Bad inputs
----------

``make power-fault``, a prerequisite of ``make power-baseline``, runs the
partition's analysis once on each bad input. Each exits 1::

  POWER FAIL build/power/acq_top_eco/fault/partial.saif covers 93222 of 109364 pins of TOP/acq_tb/dut/u_part0 (85.2%, at least 95% needed)
  POWER FAIL parasitics missing: 30055 drivers without and 0 only partly covered by build/power/acq_top_eco/fault/few_nets.spef
  POWER FAIL no parasitics: build/power/acq_top_eco/fault/absent.spef does not exist

The first is window a's activity with every pin named ``A`` renamed, the
second the partition's parasitics cut after 200 nets, the third a file that
does not exist. The report is first written against a copy of sign-off's
figures with the engine's raised by 4%, and must stop there::

  FAIL engine, top and 4 x u_part0          130.830 mW, sign-off   136.506 mW, -4.16% (at most 3%)
  POWER FAIL calibration against sign-off is off by more than 3%

Our first thin activity file simply dropped the ``A`` lines, and OpenROAD
then failed to parse it, which gave no clear message. Both reading steps now
report such a failure as ``POWER FAIL``.

What was run
------------

``make -j3 -f Makefile -f power/power.mk power-baseline`` from an empty
``build/power``: 8 min 34 s (13.5 min of processor time). The workload run
without a trace took 2.5 min and the traced one 3.5 min, the idle run 30 s,
and each partition analysis of four copies 1.5 to 2.5 min. The report with
its calibration fault was then made once more (37 s). Every run passed its
bench (``BENCH PASS`` twice, ``IDLE PASS``). The build folder holds 1.1 GB,
mostly snapshots.

Not run or not checked:

- Sign-off itself. Its figures are those of the release runs
  (``runs/signoff.csv``).
- ``make power-lp``, since the gated levels are not routed yet.
- Glitches. The toggles come from a zero-delay run, as in sign-off.
- The top's registers draw 0.150 mW (1.0%) less than in sign-off, which we
  have not traced to a cause.
- The first version of the analysis kept the constraints' clocks, and the
  timer then gave every pin of a clock network its clock's activity,
  whatever the simulation recorded. That counted a stopped clock as
  running, which release 1.1 never shows. The clocks now serve only to class
  the cells and are removed before power is computed, as in sign-off, so
  every pin takes its simulated toggles. Release 1.1's figures above came
  out the same to the last digit after the change. The gated levels' idle
  power was the first figure to show it (partition 10.28 mW before, 0.008 mW
  after).
- The SRAM figures are estimates. An access energy counts by the product of
  the duties of ``A_MEN`` and ``A_WEN`` or ``A_REN``, as if they were
  independent. Bursts of accesses are then undercounted, the more the rarer
  they are: the sample buffer's 512 writes and 512 reads give 0.065 mW over
  the block, while its 502 writes in window a give 0.878 mW. Sign-off counts
  the same way, and release 1.3 leaves the SRAM enables as they are.
- The cell models from the Liberty were not compared with the kit's own
  Verilog models beyond the benches passing on the netlists.
