015 Final limits, recorded figures and release 1.0
==================================================

At RTL freeze the locked limits took their final form. The cell limits are
now ceilings at twice the planned sizes (51,200 cells a partition and 24,000
for the top), and a goal on the die area fixes each outline (1,223,000 to
1,249,000 µm² for the partition, 6,550,000 to 6,682,000 µm² for the top).
With them the project row ``limits-cells`` left ``signoff/pending``, which
is now empty. The layouts did not change: the flow, RTL and constraints are
those of run 014, and the routed DEFs and the layout pictures are identical
to that run's.

Two runs of ``make signoff`` were made, each from a fresh clone with an
empty ``build/``. Sign-off refuses ``--record`` and ``--release`` in one run,
so the first recorded the figures and the second applied the release bars.

- Recording run, commit ``adb366f``: ``make signoff
  SIGNOFF_FLAGS=--record``, 27 minutes 29 seconds of wall time on this
  machine (flow to GDS, both levels' sign-off, the own checks and the
  hand-off views). The figures written to ``runs/signoff.csv`` equal those
  recorded for commit ``dc0cc81`` in every value, so the file did not change.
  That clone stood outside the project's parent folder, so its lock check
  had nothing to compare and was not applicable.
- Release run, commit ``1863366`` (which adds only a Makefile comment to
  ``adb366f``): ``make signoff SIGNOFF_FLAGS=--release``, 16 minutes 38
  seconds of wall time. This clone stood beside the project, so the lock was compared, and the record
  check compared the figures with ``runs/signoff.csv``. Both levels passed
  the release bars, under which the mutants and coverage count the bench
  proper alone.

Verdicts
--------

Recording run::

  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS acq_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS acq_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 326 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 417 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks of both runs, all passing after each was seen to reject its
planted fault: floorplan (partition 61.92% at the floorplan, target 62.0%
within 0.35 points of rounding, 64.67% placed, 66.67% routed), scan chains
(32 chains of 708 to 741 flops, 4.7% apart), the scan flush (32 chains,
5,930 pattern bits compared), the four-state reset check on RTL and netlist,
the netlist BIST of all 24 SRAMs, equivalence of both levels, clock targets,
flat timing in every mode at both corners, the shift-mode drop, and the 28
hand-off views.

Figures
-------

================================== ====================== ======================
Figure                             run 014 (dc0cc81)      run 015
================================== ====================== ======================
partition setup, hold (ns)         +0.331, +0.099         +0.331, +0.099
top setup, hold (ns)               +0.360, +0.069         +0.360, +0.069
flat timing setup, hold (ns)       +0.315, +0.103         +0.315, +0.103
partition die area (µm²)           1,235,900              1,235,900 (goal met)
top die area (µm²)                 6,615,900              6,615,900 (goal met)
partition utilization, floorplan   not checked            61.92% (target 62.0%)
power, partition and top (mW)      27.4, 131.2            27.4, 131.2
shift drop sum, VDD and VSS        0.801%, 0.795%         0.801%, 0.795%
top mutants, all and control       86.7%, 75.0%           90.0%, 80.0% (release)
partition bench runs               11                     12
================================== ====================== ======================

Not done or not checked
-----------------------

- The recording run's lock check was not applicable (see above).
- Mutants: four survivors of the draws remain, with their reasons in the
  specification, and the partition's own configuration lists eight, seven of
  which the pin checkers catch in ``signoff/acq_part_checkers.toml`` (run
  017).
- The wall times were taken at 4 threads for the flow and sign-off's own
  choice of cores. The recording run had the machine to itself; the release
  run shared it for about a minute with the drawing of the layout pictures.
- In both runs the flow from synthesis to GDS took about a minute (file
  times in the build folder), and most of the time is sign-off. The top's
  DRC took 701 s in the recording run and 319 s in the release run, and the
  partition's 694 s and 313 s. The cause of that difference was not looked
  into.
