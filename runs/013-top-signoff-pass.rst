013 Both levels signed off
==========================

With the partition signed off (run 012), the top had its first whole
sign-off run in every mode, ``signoff run signoff/acq_top.toml --record``.
A first attempt on commit 30b9cf1 was stopped during DRC, because LVS had
already failed on the GDS merge::

  FAIL  lvs  1 of 3 items passed
        fail gds/cells: 6 cells differ between the GDS and the database: u_part1 (acq_part) is
        not at (1732.88, 610.47) in the GDS, u_part2 (acq_part) is not at (604.56, 2027.97) ...

The merge's DEF reader had placed the mirrored and rotated partitions (MY,
MX, R180) without the shift that brings the outline's corner to the DEF
location, since the partition abstract gives no ORIGIN. The SRAMs, whose LEF
has one, were placed correctly. The merge now places every macro instance
from the DEF orientation and the LEF size, and stops if one is missing
(commit cae7929). The same attempt had passed the gate-level runs (22 of 22),
crossings (12 of 12, after the five stale pending rows were removed) and
every timing, electrical, power and drop check.

Because the partition's GDS was written again by the new merge, the partition
had its whole sign-off once more, and then the top, both on commit cae7929.

Sign-off lines
--------------

Partition (13 minutes)::

  PASS  slack        84 of 84 items passed, 104 s
  PASS  gatesim      22 of 22 items passed, 338 s
  PASS  drc          3 of 3 items passed, 766 s
  SIGNOFF PASS acq_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top (12 minutes)::

  PASS  slack        96 of 96 items passed, 82 s
  PASS  clocks       41 of 41 items passed, 115 s
  PASS  gatesim      22 of 22 items passed, 171 s
  PASS  ir           2 of 2 items passed, 353 s
  PASS  lvs          11 of 11 items passed, 418 s
  PASS  drc          3 of 3 items passed, 716 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

Sign-off's own figures (``build/signoff/NAME/report.json``), written to
``runs/signoff.csv`` by ``--record``.

==================================== =============== ===============
Figure                               partition       top
==================================== =============== ===============
worst setup slack, every mode (ns)   +0.331          +0.857
worst hold slack, every mode (ns)    +0.099          +0.056
clock latency, skew (ns)             1.257, 0.137    2.016, 0.078
clock slew (ps)                      86              77
power in the workload window (mW)    27.4            131.4
static drop, functional load         0.09%           0.56%
DRC, router violations               0, 0            0, 0
lines, branches covered              97.8%, 96.9%    97.0%, 93.8%
mutants killed, all and control      86.7%, 80.0%    86.7%, 75.0%
synthesized cells                    25,625          11,843
die (um)                             1,108 x 1,115   2,508 x 2,638
==================================== =============== ===============

The worst setup of the partition is in the functional and BIST modes at the
slow corner, and its worst hold at the fast corner. At the top the worst hold
is in the functional and BIST modes at the fast corner. The top's drop counts
each partition copy at its own run's power, as sign-off does.

Not done or not checked
-----------------------

- Sign-off's extraction rules are nominal only, so its minimum and maximum
  RC are the nominal capacitance times 0.88 and 1.12 (its note). The flow and
  our own timing scripts read one nominal extraction.
- The gated RTL checks were seen to fire on bad input in a scratch copy of
  commit f81216e: with a check of ``u_bcast``, the write-after-read property
  of ``u_coh`` and the 512x64 wrapper's single-port check each made to fail
  on normal traffic, ``make bench`` failed 8 of its 11 runs with those
  messages. The bench's paused report sink was not tested on its own.
