001 Partition outline
=====================

The partition's outline is sized from its synthesized standard-cell area at
62% utilization of the core less the macros and their halos. The core must
also be wide enough for the 512x64 along the north edge and the pin cluster
beside it, and in the first run that floor set the width instead.

Cause
-----

The cluster held 150 pins at four Metal4 tracks (1.92 um), 288 um long, and
the floor counted the corner gap on both sides of it. With the 512x64
(784.48 um) and its halo the core could not be narrower than 1,117 um.

::

  Standard cells 454977 um2, core 1119.84 x 1122.66 um
  utilization_pct 51.52

Fix
---

We placed the pins at three tracks (1.44 um, 216 um for the cluster) and
counted the corner gap once, since the cluster starts at the macro's halo.
The floor is then 1,026 um, below the 1,042 um that utilization asks for.
The core also starts on the site and row grid now, so that initialize
floorplan no longer moves it and the macros follow the core as built.

======================== ============== ==============
Figure                   before         after
======================== ============== ==============
core (um)                1,119 x 1,119  1,042 x 1,043
utilization at floorplan 51.5%          61.8%
======================== ============== ==============

Both runs took the partition's RTL as it stood before it was committed
(26,499 cells in the first).

The remaining 0.2 points come from rounding the core up to whole sites and
rows. Whether three tracks are enough for the top's wires into the cluster
is not known until the top is routed.
