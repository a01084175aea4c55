029 Release 1.3: release run of all seven levels
================================================

From a clean clone of commit ``a99d8ee`` with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` built release 1.0's two levels,
the ECO level of release 1.1, the 133 MHz grade's two levels and the two
gated levels of release 1.3 to GDS, signed off each under the release bars
with the lock compared, and ran every own check, the gated levels' power
and the hand-off views of all four releases. It ended with exit 0 after
5,328 s (88.8 minutes), at four threads, on this machine alone::

  SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-eco: 33 passed; not applicable: rebuilt
  SIGNOFF PASS acq_part-133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top-133: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_part-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top-lp: 31 passed; not applicable: frozen, rebuilt, faults

Each record check compared the run's figures with ``runs/signoff.csv`` and
passed, so every level rebuilt as recorded: releases 1.0, 1.1 and 1.2 as
released, and the gated levels as in run 028. Under the release bars only
the design's own bench counts for mutants: the gated partition caught
86.7% of its draw and 90.0% of its control draw, and the gated top 93.3%
and 75.0% (bars 85% and 70%).

Every own check passed after its planted fault, and the view checks
counted 28 views of each release. The gated top's gated-net list at the
slow corner shows its four known items over 150 ps inside the partitions'
trees (run 028), which the target does not count. The power script gave
the figures of run 028 to the last digit::

  block energy 123.975 mW x 74.344 us = 9216.8 nJ (9293 cycles)
  idle engine 3.252 mW, top 3.222 mW, partitions 0.008 0.008 0.008 0.008 mW

Not run: the stricter antenna deck (run 027, outside ``make signoff``) and
the release 1.1 power baseline (run 024), whose layouts this run rebuilt
unchanged.
