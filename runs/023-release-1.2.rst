023 Release 1.2
===============

Release 1.2 is commit ``ade2da9``. It adds the 133 MHz grade (runs 020 to
022) and its recorded figures, and leaves the sources, constraints, flow
settings and records of releases 1.0 and 1.1 as they were. The flow's
shared scripts gained hooks for a grade's settings, and ``make final``
rebuilds release 1.0's DEF, netlists and views byte for byte (the GDS files
differ only in their dates).

Release run: a fresh clone of ``ade2da9`` beside the project with an empty
``build/`` and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release``,
53 minutes 30 seconds of wall time. It built all five levels from the
committed files, signed off each under the release bars with the lock
compared (each top after its partition, whose result it reads), and ran the
own checks of every level and the hand-off views of all three releases. Its
grade layouts equal those of the recording run (same DEF and netlist
hashes), and make ended with exit 0.

Verdicts
--------

::

  SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-eco: 33 passed; not applicable: rebuilt

  PASS  slack        84 of 84 items passed, 102 s
  PASS  gatesim      24 of 24 items passed, 327 s
  PASS  ir           2 of 2 items passed, 359 s
  PASS  mutants      2 of 2 items passed, 363 s
  PASS  drc          3 of 3 items passed, 404 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acq_part-133: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  slack        96 of 96 items passed, 66 s
  PASS  lvs          11 of 11 items passed, 392 s
  PASS  drc          3 of 3 items passed, 398 s
  PASS  mutants      2 of 2 items passed, 509 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS acq_top-133: 31 passed; not applicable: frozen, rebuilt, faults

  view check: 28 views of release 1.2

The grade's figures equal the record of run 022 (record 17 of 17 at the
partition, 19 of 19 at the top), and every own check of run 022 gave the
same lines again.

Figures of the grade
--------------------

=============================================== ============== ==============
Figure                                          Release 1.1    Grade
=============================================== ============== ==============
Main clock in func and bist                     8 ns           7.5 ns
Worst setup slack, partition (slow)             +0.331 ns      +0.138 ns
Worst hold slack, partition (fast)              +0.099 ns      +0.113 ns
Worst setup slack, top (slow)                   +0.358 ns      +0.349 ns
Worst hold slack, top (fast)                    +0.069 ns      +0.122 ns
Flat setup, func and bist (slow)                +0.311 ns      +0.144 ns
Flat hold, func and bist (fast)                 +0.103 ns      +0.096 ns
512x64 clock ahead of its captures (slow)       0.073 ns [1]_  0.283 ns
Clock insertion, most (slow)                    2.045 ns       2.072 ns
Domain skew with the 512x64, most (slow)        0.147 ns       0.357 ns
Hold cells, engine                              0.68%          0.86%
Drop at the functional load, top                0.57%          0.594%
Drop at 1.25 x shift load, sum, VDD and VSS     0.801% [2]_    0.744%, 1.229%
Power in the workload window, engine            131.3 mW       139.9 mW
Block time (cycles x period)                    75.17 µs       70.46 µs
Partition die                                   1.2359 mm²     1.2422 mm²
Top die                                         6.6159 mm²     6.6451 mm²
=============================================== ============== ==============

.. [1] Release 1.0's figure is the spread over the macro's clock pin and its
   captures, held to 0.15 ns.
.. [2] Release 1.0's figure for VDD, run 015; its VSS sum is not in the
   records.

CI ran on a clean clone of ``585e68d``, which adds these records to the
release commit, with an empty HOME: 35 steps passed in 21 minutes 50
seconds. The stricter antenna deck was not run on the grade's GDS.
