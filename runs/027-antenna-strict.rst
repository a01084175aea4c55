027 Stricter antenna deck on the ECO top and the grade
======================================================

Sign-off's antenna check and the kit's antenna deck take a net as protected
when a diffusion of more than 0.16 µm² (a diode or a driver's drain) joins it
on any layer, and then hold it to a ratio of 20,000 (Ant.e) in place of 200
(Ant.b). A gate in one cell whose driver is joined only on a higher metal,
as on a net that crosses the partition's edge, therefore passes even where
its lower metals alone exceed 200. We run a stricter copy of the kit's deck
that drops the diode flag and counts each layer's ratio only where no such
diffusion is joined by that layer, so every net is held to 200. The copy is
made at run time by ``scripts/antenna_strict.py`` from the kit's own text
and stops if one of its four edits does not match exactly once. The closing
notes of the sign-off command allow a ratio of up to 220 to stand.

::

  make -j3 -k antenna ANTENNA_DIR=<scratch folder>      (one thread a run)
  strict antenna deck flags both plates, and stops without a GDS and on a changed kit deck
  strict antenna deck on build/acq_part_133/final.gds (acq_part), 1 thread(s), 620 s
  0 markers in 0 rules, 0 over a ratio of 220
  strict antenna deck on build/acq_top_133/final.gds (acq_top), 1 thread(s), 945 s
  0 markers in 0 rules, 0 over a ratio of 220
  strict antenna deck on build/acq_top_eco/final.gds (acq_top), 1 thread(s), 987 s
  0 markers in 0 rules, 0 over a ratio of 220

Results
-------

No level has a marker on any of the 31 rules, so nothing rests on the
allowance of 220. To see how close the nets come, we ran the same copy once
more with the limit of Ant.b set to 100 in a scratch deck. The worst ratio
on every layer from Metal3 up lies just under 200 at all three levels.
The technology LEF holds the router's antenna repair to the same cumulative
ratio of 200 for a net without diffusion, and ratios this close to 200 with
none above are what that repair leaves. The worst gate of each top is in the top
cell, with most of its ratio on one Metal3 (grade) or Metal4 (ECO) wire
that reaches its driver only on the layer above.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Polygons
     - Diodes placed
     - Markers at 200
     - Markers at 100
     - Worst ratio
     - Wall time
   * - ``acq_top_eco``
     - 60.4 M
     - 14
     - 0
     - 2,717
     - 198.9
     - 987 s (726 s)
   * - ``acq_part_133``
     - 13.3 M
     - 0
     - 0
     - 772
     - 196.6
     - 620 s (392 s)
   * - ``acq_top_133``
     - 60.7 M
     - 8
     - 0
     - 2,865
     - 199.9
     - 945 s (723 s)

The deck marks each gate of a net on each cumulative rule that the net
exceeds, so one net gives several markers. At the limit of 100 the markers
fall on Ant.b_Metal2 to Ant.b_TopMetal2 only. The wall times in parentheses
are those of the run at 100, during which nothing else used the three
cores. During the first runs a simulator build shared the same cores for
most of their length. Each run took at most 2.3 GB.

Gated levels
------------

The same copy of the deck on the gated levels' GDS of run 028
(``make antenna-acq_part_lp antenna-acq_top_lp``, one thread each, side by
side with a sign-off run)::

  strict antenna deck on build/acq_part_lp/final.gds (acq_part), 1 thread(s), 390 s
  0 markers in 0 rules, 0 over a ratio of 220
  strict antenna deck on build/acq_top_lp/final.gds (acq_top), 1 thread(s), 649 s
  0 markers in 0 rules, 0 over a ratio of 220

We did not repeat the run at a limit of 100 for the gated levels, so their
worst ratios are not known beyond being under 200.

Planted faults
--------------

``make antenna-fault`` builds a GDS from the kit's ``sg13g2_inv_1`` and
``sg13g2_antennanp`` with ``scripts/antenna_fault.py``. Two inverters get a
40 x 40 µm Metal1 plate on input A (ratio 6,618.6 against 0.24 µm² of
gate), and the upper one is also joined to the diode through Via1 and
Metal2.

============================ ============ ============ ===========
Input                        Kit deck     Strict copy  Exit code
============================ ============ ============ ===========
Plate without diode          14 markers   14 markers
Plate, diode on Metal2       none         14 markers
Both in one GDS                                        1
Missing GDS                                            2
Kit deck whose ratio line                              2
no longer matches the edit
============================ ============ ============ ===========

The target checks the exit codes and the 4 markers on Ant.b_Metal1, one on
each gate of both inverters.

Not run or not judged
---------------------

- Release 1.0's partition and top were not run. The ECO top holds 1.0's
  partition, so that partition was judged inside it.
- Ant.a, Ant.c and Ant.g to Ant.i are the kit's rules unchanged, and their
  markers carry no ratio.
- The runs are outside CI and ``make signoff``.
