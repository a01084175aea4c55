035 Release 1.4: release run of all ten levels
==============================================

From a clean clone of commit ``5a63401`` with an empty build folder,
``make -j2 signoff SIGNOFF_FLAGS=--release`` built release 1.0's two levels,
the ECO level of release 1.1, the grade's two levels, the gated levels of
release 1.3 and the spared levels and metal-only ECO level of release 1.4
to GDS, two at a time, and signed off each under the release bars with the
lock compared. It ended after 5,335 s (88.9 minutes) at four threads a tool,
while a CI run of ``9a8aafe`` shared the machine::

  SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_part-133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-133: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_part-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_part-sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top-lp: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-eco: 33 passed; not applicable: rebuilt
  SIGNOFF PASS acq_top-sp: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-mo: 33 passed; not applicable: rebuilt

Each record check compared the run's figures with ``runs/signoff.csv`` and
passed, so releases 1.0 to 1.3 rebuilt as recorded and the three new levels
as in runs 031 and 033. Under the release bars only the design's own bench
counts for mutants: the spared partition's draw from this folder caught 26
of 30 and 18 of 20 (86.7% and 90.0%, bars 85% and 70%).

The make ended with exit 2, because three own checks started before what
they read under ``-j2``: ``power-lp`` and ``power-sp`` before their levels'
hand-off views (``...typ.spef is missing``) and release 1.0's ``ir-shift``
before its report folder. Every other own check passed, each after its
planted fault, and the view checks counted 28 views of each release and 14
of the ECO level. Commit ``ee3da5c`` orders the three (the power targets
wait for the views, the drop check makes its folder); in the same clone at
``f376f5b``, ``make -k ir-shift power-lp power-sp`` then passed in 1,841 s,
with the figures of runs 028 and 034 to the last digit::

  block energy 122.457 mW x 74.344 us = 9104.0 nJ (9293 cycles)
  idle engine 3.226 mW, top 3.196 mW, partitions 0.008 0.008 0.008 0.008 mW
  read-out energy 115.886 mW x 91.600 us = 10615.2 nJ (11450 cycles, report of dwell 1)

Not run here: the stricter antenna deck (run 034, outside ``make signoff``)
and the release 1.1 power baseline (run 024).
