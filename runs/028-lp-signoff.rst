028 Gated levels: recording runs, own checks and power
======================================================

The gated partition of run 025f and the gated top of run 026e, both built by
``make`` at four threads with the power-recovery stage, were signed off with
``signoff run signoff/acq_part_lp.toml --record`` (commit ``3a8e6e6``, 13.6
minutes) and ``signoff run signoff/acq_top_lp.toml --record`` (commit
``0327ab3``, 13.1 minutes), which wrote their rows of ``runs/signoff.csv``.
The own checks (``make lp-checks lp-check-views``, 3 minutes) and the power
script (``make power-lp``) then ran on the same layouts::

  SIGNOFF PASS acq_part-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_top-lp: 30 passed; not applicable: frozen, rebuilt, faults, record

Two attempts before these failed and are kept here. The partition's first
run stopped in coverage and mutants, because its gating bench listed only
the partition's sources and the top's reset synchronizer then missed its
kit cell; the bench now lists the top's sources as the design's own bench
does. The top's first two runs failed in mutants: with no mutant on, every
gating run failed on the sign-off's flattened reading of the top, where
the nets that the gating checker binds to (``clk_eng``, ``clk_part``,
``engine_busy``) are renamed and the bind met undriven copies. A change that
judged the first reset later did not help and was undone. In the top's
configuration the gating bench now judges the ports alone (``+ungated``),
and its checker runs in the partition's configuration, where the top is
simulated as written.

Timing
------

Sign-off slack, slow corner for setup and fast corner for hold:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Level
     - Setup, func and bist
     - Hold, func and bist
     - Setup, shift and capture
     - Hold, shift and capture
   * - ``acq_part_lp``
     - +0.187 ns
     - +0.116 ns
     - +18.128 ns
     - +0.116 ns
   * - ``acq_top_lp``
     - +0.103 ns
     - +0.068 ns
     - +1.146 ns
     - +0.081 ns

The top's worst setup path is ``scan_in[14]`` into partition 2's scan input,
after the recovery stage took its worst slack on sign-off's maximum
extraction from +0.797 to +0.076 ns. Our flat timing of the top with every
partition copy passed in all four modes at both corners. The clock-gating
checks of every gate are part of sign-off's slack check, which passed at
every corner.

Power recovery (``reports/recover_summary.txt``, sign-off's extraction):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - setup, slow
     - +0.122 ns
     - +0.087 ns
     - +0.797 ns
     - +0.076 ns
   * - hold, fast
     - +0.109 ns
     - +0.118 ns
     - +0.061 ns
     - +0.064 ns
   * - standard-cell area
     - 565,429 um2
     - 563,790 um2
     - 280,339 um2
     - 278,570 um2
   * - cells downsized
     -
     - 653
     -
     - 355

Clocks
------

Our clock check at the slow corner (``make lp-clocks``), with the limits of
release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Domain
     - Insertion, latest
     - Skew
   * - partition ``clk`` (alone)
     - 1.551 ns
     - 0.134 ns
   * - ``clk_part0`` to ``clk_part3`` (top)
     - 2.246 to 2.257 ns
     - 0.134 ns
   * - ``clk_top`` (the engine gate included)
     - 2.290 ns
     - 0.197 ns
   * - ``ring_clk``
     - 1.235 ns
     - 0.020 ns
   * - ``tck``
     - 0.733 ns
     - 0.044 ns

- Crossing registers: 0.072 ns from their mean at the slow corner, 0.042 ns
  at the fast one (limit 0.1 ns).
- 512x64 and its 128 capture registers, now behind a gate: 0.038 ns in the
  partition and in every copy (limit 0.15 ns).
- Hold cells: partition 1.31%, top 0.41%, engine 1.21% (limit 2%).
- Gates: 20 from synthesis in the partition (1,106 bits) and the tap gate of
  the RTL, 38 from synthesis at the top (1,954 bits), and the top's five
  root gates and ``u_gate_eng``, 128 in the engine. No gated net drives more
  than 8 sinks.
- Gated-net slew at the typical corner, at which sign-off judges clock
  slew: worst 98.3 ps in the partition and 104.2 ps in the top, flat with
  the partitions (limit 150 ps). Sign-off's own clock slew figure is 96 ps
  and 66 ps.
- At the slow corner, listed for the record, the partition alone passes
  (145.7 ps), while in the top four nets inside each partition's tree reach
  158.8 ps below the partition's root gate. Release 1.0's top shows 157 ps
  at the same place. The make target does not count the slow corner.

Floorplan, drop and size
------------------------

- Partition die 1,105.92 x 1,115.10 um (1.2332 mm2, release 1.0 1.2359
  mm2), top 2,502.72 x 2,638.44 um (6.6033 mm2, release 1.0 6.6163 mm2).
  Utilization 61.72% at the floorplan, 65.29% placed.
- Cells: partition 25,442 synthesized and 30,525 placed, top 10,025 and
  12,378, 107,688 logic cells in all levels.
- Drop at the functional load (sign-off ir): partition 0.139%, top
  0.449%; at 1.25 times that, 0.74% summed. At 1.25 times the shift load
  (``make lp-ir-shift``): VDD 0.824%, VSS 0.771% (limit 2%).
- Blocks of 9,396 cycles in every bench run, as in release 1.1.

Function and tests
------------------

- Sign-off bench, coverage and mutants: the locked bench's twelve runs and
  the gating bench's eight. Coverage by the locked bench alone: partition
  97.8% of lines and 97.3% of branches, top 97.2% and 94.5%. Mutants:
  partition 96.7% and 100% of control, top 100% and 85.0%.
- Scan: 32 chains, flushed through every chain with the gates in place
  (``make lp-scan lp-scan-sim``). Four-state reset check of the netlists
  with the gates as reset leaves them, BIST of all 24 SRAMs on the netlists
  started after reset with the engine idle, and equivalence of both final
  netlists with the synthesis hints all passed, each after its planted
  fault (``make lp-checks``).
- Views: 28 hand-off views of release 1.3 checked (``make lp-check-views``).

Power
-----

``make power-lp`` on the same layouts, with release 1.1's figures of run 024
beside them. The script agrees with sign-off's window within 0.25%
(partition 23.295 against 23.354 mW, engine 101.987 against 102.235 mW).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Release 1.3
     - Change
   * - Engine, sign-off's window (sign-off)
     - 131.26 mW
     - 102.24 mW
     - -22.1%
   * - Engine, whole block
     - 158.78 mW
     - 123.98 mW
     - -21.9%
   * - Energy of a block (9,293 cycles, 74.344 us)
     - 11,805 nJ
     - 9,217 nJ
     - -21.9%
   * - Engine, idle
     - 89.67 mW
     - 3.25 mW
     - 3.6% of 1.1's

In idle the partitions leak 0.008 mW each, and the top's 3.22 mW is the
units that keep their clock: the ring domain (1.43 mW), ``u_seq`` (0.88
mW), ``u_test``, the sample buffer's write side, the sorter's and
report's control, and the TAP. Over a block the gates save clock power in
``u_diff``, the BIST engines and the top's broadcast, sorter and buffer
read pipeline, while the matched filter's logic is unchanged.

Partition (u_part0) by kind, mW (release 1.1 / release 1.3)

.. list-table::
   :header-rows: 1

   * - Window
     - Clock tree
     - Register clock pins
     - Logic
     - SRAMs
     - Leakage
     - Total
   * - Sign-off window
     - 4.566 / 4.219
     - 10.661 / 6.951
     - 6.718 / 6.706
     - 5.411 / 5.411
     - 0.008 / 0.008
     - 27.363 / 23.295
   * - Whole block
     - 4.816 / 3.958
     - 11.660 / 6.721
     - 12.836 / 12.952
     - 5.383 / 5.381
     - 0.008 / 0.008
     - 34.702 / 29.019
   * - Idle
     - 4.566 / 0.000
     - 12.836 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.007 / 0.008
     - 17.410 / 0.008

Partition (u_part0) by unit, total mW (release 1.1 / release 1.3)

.. list-table::
   :header-rows: 1

   * - Unit
     - Sign-off window
     - Whole block
     - Idle
   * - ``u_ctl``
     - 0.937 / 0.483
     - 0.924 / 0.587
     - 0.894 / 0.000
   * - ``u_nco``
     - 0.852 / 0.891
     - 0.794 / 0.832
     - 0.846 / 0.000
   * - ``u_pmf``
     - 7.535 / 7.218
     - 16.426 / 16.294
     - 6.117 / 0.004
   * - ``u_coh``
     - 5.390 / 5.570
     - 8.679 / 8.914
     - 2.122 / 0.001
   * - ``u_diff``
     - 10.372 / 8.023
     - 5.530 / 1.220
     - 5.206 / 0.002
   * - ``u_bist``
     - 2.224 / 0.985
     - 2.263 / 0.974
     - 2.224 / 0.000
   * - outside
     - 0.053 / 0.125
     - 0.085 / 0.198
     - 0.000 / 0.000
   * - partition
     - 27.363 / 23.295
     - 34.702 / 29.019
     - 17.410 / 0.008

Engine by kind, mW (release 1.1 / release 1.3)

.. list-table::
   :header-rows: 1

   * - Window
     - Clock tree
     - Register clock pins
     - Logic
     - SRAMs
     - Leakage
     - Total
   * - Sign-off window
     - 23.484 / 19.629
     - 57.088 / 32.133
     - 28.019 / 28.011
     - 22.620 / 22.617
     - 0.035 / 0.035
     - 131.246 / 102.425
   * - Whole block
     - 24.483 / 18.600
     - 60.784 / 31.267
     - 51.814 / 52.411
     - 21.667 / 21.662
     - 0.035 / 0.035
     - 158.783 / 123.975
   * - Idle
     - 23.484 / 1.258
     - 66.120 / 1.935
     - 0.029 / 0.026
     - 0.000 / 0.000
     - 0.034 / 0.034
     - 89.666 / 3.252

Engine by unit, total mW (release 1.1 / release 1.3)

.. list-table::
   :header-rows: 1

   * - Unit
     - Sign-off window
     - Whole block
     - Idle
   * - ``u_test``
     - 0.218 / 0.278
     - 0.218 / 0.278
     - 0.218 / 0.257
   * - ``u_tap``
     - 0.054 / 0.056
     - 0.054 / 0.057
     - 0.054 / 0.057
   * - ``u_ring``
     - 2.754 / 1.496
     - 2.755 / 1.497
     - 2.678 / 1.425
   * - ``u_smp_in``
     - 0.437 / 0.397
     - 0.275 / 0.087
     - 0.259 / 0.048
   * - ``u_smp_buf``
     - 2.251 / 1.362
     - 1.213 / 0.435
     - 1.169 / 0.238
   * - ``u_seq``
     - 0.818 / 0.903
     - 0.820 / 0.908
     - 0.795 / 0.882
   * - ``u_code``
     - 0.642 / 0.228
     - 0.653 / 0.289
     - 0.635 / 0.004
   * - ``u_bcast``
     - 3.378 / 1.386
     - 3.252 / 1.563
     - 3.278 / 0.018
   * - ``u_peak``
     - 9.106 / 1.868
     - 9.105 / 1.866
     - 9.226 / 0.251
   * - ``u_bist``
     - 1.611 / 0.717
     - 1.561 / 0.723
     - 1.606 / 0.043
   * - outside
     - 0.106 / 0.117
     - 0.107 / 0.117
     - 0.106 / 0.000
   * - top
     - 21.377 / 8.809
     - 20.013 / 7.820
     - 20.027 / 3.222
   * - 4 partitions
     - 109.869 / 93.616
     - 138.770 / 116.155
     - 69.639 / 0.030
   * - engine
     - 131.246 / 102.425
     - 158.783 / 123.975
     - 89.666 / 3.252

Not run
-------

- The stricter antenna deck ran on both gated GDS with no marker (run 027);
  their worst ratios were not measured.
- The slow-corner slew inside the partitions' trees at the top (158.8 ps)
  is not judged by sign-off, which takes clock slew at the typical corner.
- The gating bench's checker runs only on RTL, and in the top's
  configuration it is left out, so a mutant of the top's draw that only
  keeps a clock running longer is caught there only where a port shows it.
- The busy bit's 17-cycle hold (``BUSY_HOLD``) can be set to 0 without any
  bench run failing, because the drain states and ``pk_busy`` already cover
  the pipelines (found while the gating bench was written).
