041 Clean clone of the mended sources under the release bars
=============================================================

Run 039 built the mended layouts in the working build folder, stage by
stage, and recorded them. To show that the committed files alone give the
same results, we cloned ``528c664`` into a new checkout with an empty build
folder and ran ``make -j2 signoff SIGNOFF_FLAGS=--release`` there. The run
took 118 minutes (943 CPU minutes) and ended with exit 0::

  SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_part-133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-133: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_part-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_part-sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top-lp: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-sp: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-row: 32 passed; not applicable: frozen, rebuilt

Every own check in ``make signoff`` passed after the nine sign-offs, with
the power of the gated, spared and derivative engines.

Comparison with run 039
-----------------------

- The final DEF of all nine levels is byte for byte the one in the working
  build folder. The GDS files differ as bytes, but ``scripts/gds_compare.py``
  (the metal-only ECO's mask comparison) found no cell and no layer that
  differs at any of the nine levels (``masks changed: none``).
- Sign-off's record item compared each level's figures with
  ``runs/signoff.csv`` and passed at all nine levels (17 items at a
  partition, 19 at a top).
- Each level's report has 103 (partition) or 131 (top) figures. All but
  two equal those of run 039's recording run. They are
  ``rtl_simulation_s``, a run time, and the mutant scores, because a release
  counts the design's own bench alone and not the extra benches.
- The power reports of the gated, spared and derivative engines
  (``report.txt``, ``windows.txt``) are identical.

Mutants by the design's own bench (release bars 85% and 70%):

============== ======== ===========
Level          All      Control
============== ======== ===========
acq_part       86.7%    80.0%
acq_part-133   86.7%    80.0%
acq_part-lp    86.7%    90.0%
acq_part-sp    86.7%    90.0%
acq_top        90.0%    75.0%
acq_top-133    93.3%    75.0%
acq_top-lp     93.3%    75.0%
acq_top-sp     93.3%    80.0%
acq_top-row    93.3%    80.0%
============== ======== ===========

The spared partition's own bench read 83.3% in the working folder's
recording runs (runs 017 and 031) and 86.7% here, as in release 1.4's run
from a clean checkout (run 035). Its margin over the bar is one mutant at
best.

Not judged
----------

The slow-corner gated clock check printed 5 (gated and spared tops) and 7
(derivative) nets over 150 ps, at most 182.6 ps, as in run 039. Only the
typical corner is judged, as for sign-off's own clock slew.
