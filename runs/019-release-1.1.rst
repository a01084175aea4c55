019 Release 1.1
===============

Release 1.1 is commit ``85a91af``. It adds the ECO level of run 018 and its
recorded figures to the project, and leaves release 1.0's sources and flow
as they were. Two runs decided it.

- Recording run, on the working tree at ``85a91af`` after ``make final eco``:
  the partition's whole sign-off (12 minutes 51 seconds, SIGNOFF PASS), then
  ``signoff run signoff/acq_top_eco.toml --record`` (14 minutes 54 seconds),
  which wrote the ECO level's rows into ``runs/signoff.csv``. Release 1.0's
  rows did not change.
- Release run, a fresh clone of ``85a91af`` beside the project with an empty
  ``build/``: ``make signoff SIGNOFF_FLAGS=--release``, 37 minutes 12
  seconds of wall time. It built release 1.0's two levels and the ECO level
  from the committed files, signed off all three in turn under the release
  bars with the lock compared, and ran the own checks of every level and
  both releases' hand-off views.

Verdicts of the release run
---------------------------

::

  PASS  mutants      2 of 2 items passed, 403 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  mutants      2 of 2 items passed, 489 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

  PASS  frozen       7 of 7 items passed, 118 s
  PASS  drc          3 of 3 items passed, 445 s
  PASS  mutants      2 of 2 items passed, 545 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        21 of 21 items passed, 0 s
  PASS  faults       6 of 6 items passed, 76 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS acq_top-eco: 33 passed; not applicable: rebuilt

The ECO level's goals are the top's locked block-cycle and die-area goals,
the cell goals of the ECO and a lower and upper bound on each mode's worst
setup and hold slack. Its faults are the six RTL copies that take the set at
the wrong point, each failing the bench.

Figures
-------

=============================================== ============== ==============
Figure                                          Release 1.0    Release 1.1
=============================================== ============== ==============
Worst setup slack, func and bist (slow)         +0.360 ns      +0.358 ns
Worst setup slack, shift and capture (slow)     +1.182 ns      +1.177 ns
Worst hold slack, func and bist (fast)          +0.069 ns      +0.069 ns
Worst hold slack, shift and capture (fast)      +0.105 ns      +0.105 ns
Flat timing, worst setup (shift, capture, slow) +0.315 ns      +0.311 ns
Flat timing, worst hold (func, bist, fast)      +0.103 ns      +0.103 ns
``clk_top`` insertion and skew (slow)           2.000, 0.096   2.007, 0.103
Scan chains                                     708 to 741     708 to 749
Hold cells of the top                           0.23%          0.23%
Shift-mode drop, VDD and VSS summed             0.801, 0.795%  0.801, 0.795%
Static drop, functional load                    0.57%          0.57%
Power in the workload window                    131.2 mW       131.3 mW
Cell area of the top                            294,820 µm²    295,638 µm²
Mutants by the bench proper, all and control    90.0, 80.0%    93.3, 80.0%
Coverage, lines and branches                    97.0, 94.0%    97.1, 94.0%
=============================================== ============== ==============

Cells added 74 (8 flops, 65 gates, 1 leaf buffer), removed 29, resized 0,
moved 0, nets rerouted 247.

The release bars count the bench proper alone. Its survivors in the ECO
level's draw are two of release 1.0's kind (the lost resets of
``seg_diff`` and ``seg_diff_init``, specification, section "Mutants that no
run catches") and four that the checkers at the SRAM pins catch in the
recording run, where the top's extra bench counts (100% and 90%).

Own checks
----------

Every own check of release 1.0 and of the ECO level passed in the release
run after rejecting its planted fault: floorplan, scan chains and flush,
the four-state reset check on RTL and netlist, netlist BIST of all 24 SRAMs,
equivalence, clocks, flat timing in every mode, the shift-mode drop, the
partition of the 1.1 GDS against 1.0's (every layer equal by XOR, the four
places unchanged) and both releases' hand-off views (28 each). The
equivalence checker proved the ECO netlist equal to the patched RTL with the
scan enable held low and the partition a black box.

Not run here
------------

- CI ran separately on a clean clone of the same commit with an empty
  HOME, after the release run: 26 steps passed in 25 minutes 18 seconds.
  It does not run the ECO level's own checks, which only ``make signoff``
  runs.
- The stricter antenna deck of the closing notes was not run on the ECO
  GDS.
