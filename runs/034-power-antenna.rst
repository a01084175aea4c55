034 Power of the spared engine, and the strict antenna deck
============================================================

``make power-sp`` runs our power script (``power/power.mk``,
``scripts/power``) on the spared levels' routed netlists with their
hand-off typical parasitics, calibrated on sign-off's window of the recorded
runs of run 031 (partition -0.26%, engine -0.25%). A fourth window now
holds a block together with its report's read-out: from the start of the
last block of dwell 1 until the last word of dwell 1's report has left the
report port, 229,916 to 321,516 ns (11,450 cycles). A monitor bound to the
report port in the power build alone marks the report's words, and the
window fails when the report's end cannot be found, when its first word does
not fall in the cycle in which the bench saw it start, or when the block
ends no dwell (three planted faults, each seen to fail in all three
releases). The same window was measured on releases 1.1 and 1.3 with
``make power-baseline`` and ``make power-lp`` into folders of their own; the
three earlier windows of both came out as in runs 024 and 028 to the last
digit (66 of 66 and 102 of 102 figures).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Window (engine)
     - Release 1.1
     - Release 1.3
     - Release 1.4 base
     - 1.4 against 1.1
   * - Sign-off's window, sign-off
     - 131.3 mW
     - 102.2 mW
     - 100.7 mW
     - -23.3%
   * - Whole block, 9,293 cycles
     - 11,805 nJ
     - 9,217 nJ
     - 9,104 nJ
     - -22.9%
   * - Idle
     - 89.67 mW
     - 3.25 mW
     - 3.23 mW
     - 3.6%
   * - Block with its read-out, 11,450 cycles
     - 13,783 nJ
     - 10,756 nJ
     - 10,615 nJ
     - -23.0%

Every power target of release 1.4 is met: the window is below release
1.1's, block energy is 22.9% lower (at least 15%), and idle is 3.6% of
release 1.1's (at most 10%). The spare cells add leakage only, which our
tables count outside the units.

The read-out window also holds the first 2,157 cycles of dwell 2's first
block, because the read-out overlaps it, so it is no clean read-out energy;
the difference between it and the whole block is 1,978, 1,539 and 1,511 nJ
in the three releases. The SRAM figures are estimates from enable duties, as
sign-off makes them, and do not add across windows.

The parasitics check of the power script now excuses outputs that drive
nothing (the spare cells' outputs and the open cell of each revision pair:
493 in the partition and 433 at the top), and still fails on parasitics of
only 200 nets.

Strict antenna deck
-------------------

The stricter copy of the kit's antenna deck (``make antenna-LEVEL``,
``checks/antenna.mk``) found no marker on the spared partition (441 s), the
spared top (981 s) and the ECO top; its planted faults failed first in each
run.
