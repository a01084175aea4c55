025 Gated partition of release 1.3
===================================

The gated partition is release 1.1's partition with the gating patch,
built again at 8 ns with clock gates from synthesis (level ``acq_part_lp``,
``make lp-part-route``). Every run below went from synthesis to GDS with the
flow's scripts of release 1.0 and the settings in ``flow/acq_part_lp``, at 6
threads, in about 40 s. Figures are the flow's own reports (setup at the
slow corner, hold at the fast corner, on the flow's extraction) and
sign-off's slack, electrical and clock checks
(``signoff run signoff/acq_part_lp.toml --only slack,electrical,clocks``),
which take about 90 s.

Synthesis with clock gates
--------------------------

Synthesis turns each register enable of eleven bits or more into
``sg13g2_slgcp_1`` gates. It gives a gate at most eight registers, the
cell's fanout limit, so one enable gets several gates. The floorplan stage
joins the gates of each enable behind the first of them before the outline
is sized, and the scan stage puts their test pins on ``scan_en``. The clock
tree stage then builds the tree behind each gate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1
     - Gated
   * - cells
     - 25,625
     - 25,442
   * - cell area (um2)
     - 448,246
     - 448,981
   * - gates from synthesis
     - 0
     - 148
   * - gates after the join
     - 0
     - 20
   * - register bits behind them
     - 0
     - 1,106
   * - bits on enables of ten bits or fewer
     -
     - 141

The 20 gates take 11 to 201 bits (``reports/clock_gates.txt``):
``u_diff`` 10 gates and 691 bits, ``u_bist`` 5 and 197, ``u_ctl`` 4 and
90, ``u_pmf`` 1 and 128 (the code register). The tap gate of the RTL keeps
its 2,560 bits. Built without gates the patched partition takes 27,622
cells and 467,361 um2, so the gates save 4.0% of the area that the patch's
enables add, and the partition ends 0.2% above release 1.1's.

Keeping the registers by name (register policy and kept registers, which
sign-off's register check needs) does not stop the gating: on release
1.1's sources both settings gated the same 233 bits, and the free policy
gave 1.7% more area. The equivalence check proves the synthesized and the
routed netlists equal to the gated sources with the stages and hints of the
synthesis, and finds a planted fault in ``u_pmf`` (``make lp-equivalence``,
23 s for the routed netlist).

Outline
-------

The outline is derived from this synthesis as in release 1.0. The cells
with their scan flops take 517,106 um2 (release 1.0: 520,332), which at 62%
and with 369,248 um2 of macros and halos gives a square core of
1,097.28 x 1,099.98 um on the site and row grid. With the 4 um margins the
die is 1,105.92 x 1,115.10 um (1,233,211 um2, release 1.0 1,235,888 um2,
limit 1,249,000 um2). Macros, pins, taps and grid follow by query. The
floorplan check reads 61.72% on the scan database, within its 0.34 points
of 62%.

A first trial sized the outline on the netlist before the join, and the
join then took 26 gates out of the cells: the floorplan check read 61.63%
and failed. The join now comes before the sizing.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Settings
     - Route setup (ns)
     - Route hold (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - 025a
     - release 1.1's settings
     - +0.400
     - +0.111
     - +0.341
     - +0.069
   * - 025b
     - as 025a, 512x64 clock on a buffer of its own
     - +0.181
     - +0.069
     - +0.114
     - +0.019
   * - 025c
     - as 025b, hold margin 0.15 ns, setup margin 0.2 ns
     - +0.281
     - +0.144
     - +0.242
     - +0.113
   * - 025d
     - as 025b, hold margin 0.15 ns
     - +0.194
     - +0.106
     - -0.024
     - +0.072
   * - 025e
     - as 025d, data nets held to 0.6 ns of slew
     - +0.251
     - +0.141
     - +0.217
     - +0.104

Run 025f is run 025e built as ``make`` builds the release, at four threads
(the flow's default) and with the power-recovery stage after routing, which
downsized 653 cells and took setup on sign-off's maximum extraction from
+0.122 to +0.087 ns. It is the gated partition, and its whole sign-off
(run 028) reads +0.187 ns of setup and +0.116 ns of hold. Sign-off's
electrical check failed in run 025c and passed in every other run, and its
clock check passed in all.

512x64 and its captures
-----------------------

The patch puts the 64 read registers of the 512x64 (``u_diff.rdata_q``)
and its BIST captures behind gates, so their clock arrives later than the
macro's. In run 025a our clock check read 0.146 ns between the macro's
clock pin and its 128 captures, against the limit of 0.15 ns. From run
025b the clock tree stage moves the macro's clock pin onto a buffer of its
own on its leaf and keeps the size whose arrival lies nearest the middle of
the captures (``flow/acq_part_lp/tree.tcl``, ``reports/sram_clock.txt``).
The spread is now 0.029 ns at the slow corner and 0.019 ns at the fast
one. The later macro clock costs the read about 0.1 ns of its setup, which
is still 0.24 ns at sign-off.

Margins
-------

Run 025b moved the tree and the repairs' choices with it, and sign-off's
figures fell to +0.114 ns on the difference products and +0.019 ns of hold
on the coherent write data into bank 2::

  setup/func/slow  0.114 ns  u_diff.held_current_q[4] to u_diff.qi_high[22]
  hold/func/fast   0.019 ns  u_coh.wdata_q[5] to u_coh.bank[2].u_sram.u_macro/A_DIN[5]

These are the paths that the 133 MHz grade met in runs 020d and 020g.
Repair to the grade's margins (run 025c) left a ``nor4_1`` of the bank 3
BIST driving its ``done`` register across the partition, 3.3 ns of slew
against the library's 2.5 ns, because the repair on global routes resized
cells for area after the last repair of the limits. With only the hold
margin raised (run 025d) sign-off found the coherent bank select short,
where a weak gate drives the wire across the bank channel::

  setup/func/slow  -0.024 ns  u_coh.cell3[0] to u_coh.wdata_q[6]; 9 of 10185 endpoints miss, by 0.094 ns in all

The flow read that path at +0.194 ns. As in the grade (run 020d), run 025e
holds data nets to 0.6 ns of slew in the repairs of placement, clock tree
and global route, and keeps the hold margin of 0.15 ns. The setup margin
stays at release 1.1's 0.1 ns.

Figures of run 025e
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - cells at route (without fill)
     - 30,530
   * - standard-cell area, utilization at route
     - 565,429 um2, 67.49%
   * - hold cells (flow; our clock check)
     - 1.03%; 1.30%
   * - insertion delay, slow (our clock check)
     - 1.289 to 1.570 ns
   * - skew, slow and fast (our clock check)
     - 0.146 ns, 0.069 ns
   * - partition pin registers from their mean, slow
     - 0.049 ns
   * - clock-gating checks of the 20 gates, least slack
     - setup +1.498 ns (slow), hold +0.267 ns (fast)
   * - sign-off latency, skew, clock slew
     - 1.494 ns, 0.163 ns, 96 ps

Sign-off by mode, slow corner for setup and fast corner for hold:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Mode
     - Setup (ns)
     - Hold (ns)
   * - func, bist
     - +0.217
     - +0.104
   * - shift, capture
     - +18.443
     - +0.113

The worst setup is the metric sum (``u_diff.smaller[1]`` to
``u_diff.pk_metric[31]``) and the worst hold the coherent write data into
bank 1 (``u_coh.wdata_q[17]``). The clock tree left no gated net over the
fanout limit, so the stage added no buffers of its own there, and the
tightest clock-gating setups are those of the ``u_ctl`` gates, two of whose
enables come straight from the pins ``seg_load`` and ``seg_phase_rst``. Global routing shows
460 hot spots of at most 11 tracks over (release 1.0: 344 of 11), and the
router ends with no violation.

Not run
-------

The power-recovery stage is not part of these runs. The whole sign-off,
the scan flush, the reset, BIST and gate-level simulations and the shift
drop of the gated levels were not run. The chain check, the floorplan check
and our clock check passed on run 025e.
