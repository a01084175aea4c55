037 Sign-off of the derivative top
==================================

The routed layout of run 036 with the partition clock buffers taken out
(commit ``e3ede3b``) was judged by our own checks (``make row-checks
row-reuse row-check-views``) and by the whole sign-off of ``acq_top-row``
with ``--record`` on commit ``c103ea9``'s configuration. A grid with
release 1.4's straps was built in a scratch copy for comparison.

Clock branches
--------------

Release 1.4's tree script gives each partition clock pin a buffer of the size
that brings the partition's pin registers nearest to the mean of the top's
crossing registers. Here the branches run 1.03 to 1.23 mm from the root gates
at the middle channel, and with any buffer the partitions came late: the
largest (``sg13g2_buf_8``) put them at 2.48 ns against a target of 2.33 ns
on the tree's estimates, and the routed layout missed the crossing balance.
Without the buffer the branch alone came to 2.36 ns, and the row's tree
script (``flow/acq_top_row/tree.tcl``) now takes a buffer out again where
that is nearer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing registers (``make row-clocks``)
     - Slow corner
     - Fast corner
   * - buffer at each partition clock pin
     - 0.121 ns (fails, limit 0.10)
     - 0.082 ns
   * - no buffer (this layout)
     - 0.068 ns
     - 0.055 ns

At the slow corner the partitions' pin registers arrive at 2.479 to
2.486 ns and the top's 528 crossing registers at 2.472 ns on average.
Insertion is at most 2.588 ns (``clk_top``) and skew at most 0.179 ns in every
domain, gated sinks included. Every gated net drives at most 8 sinks, and
the worst gated-net slew at the typical corner is 131.4 ps (limit 150). At
the slow corner, which sign-off does not judge for clock slew, the top's own
gated leaves reach 156.2 ps (``u_gate_top``) and 152.9 ps (``u_gate_eng``),
and the partitions' trees 182.6 ps as in release 1.4.

Power grid and drop
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Drop of the top
     - Release 1.4's straps (5 um every 60 um)
     - Straps of 10 um every 40 um
   * - Last segment, sign-off ``ir`` (worst rail, at the load)
     - 5.72 mV, 0.477%
     - 4.30 mV, 0.358% (VDD 0.34%)
   * - Shift, ``make row-ir-shift``, VDD at 1.25 times the load
     - 1.181% (fails the top's 1.00%)
     - 0.463%
   * - Shift, VSS at 1.25 times the load
     - 1.319% (fails)
     - 0.514%
   * - Shift, with the partition's share, VDD / VSS
     - 1.304% / 1.647%
     - 0.587% / 0.841% (limit 2%)

The specification estimated 4.9 mV at the last-segment load and 0.47% for
VDD at 1.25 times the shift load with the wider straps. The scratch layout
with release 1.4's straps was placed and routed from the same settings and
judged by sign-off's ``ir`` check alone; its other figures are not used.

Power
-----

``make power-row`` runs release 1.4's power script on the derivative top's
routed netlist and hand-off parasitics with the spared partition's, in the
four windows of ``make power-sp`` (commit ``1518e44``, after the idle bench
was made to expect the level's own IDCODE; it had expected revision 1 and
failed on the derivative's revision 2). The calibration against sign-off's
window is -0.25% for the engine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4's spared engine (run 034)
     - Derivative
     - Target
   * - Engine in sign-off's window
     - 100.867 mW
     - 102.565 mW
     - at most 131.3 mW
   * - Block energy
     - 9,104.0 nJ
     - 9,200.2 nJ (-22.1%)
     - at least 15% below 11,805 nJ
   * - Idle
     - 3.226 mW
     - 3.671 mW
     - at most 8.97 mW
   * - Block with its report's read-out
     - 10,615.2 nJ
     - 10,739.9 nJ
     -
   * - Top's clock tree in sign-off's window
     - 2.724 mW
     - 3.563 mW (+31%)
     -
   * - Top's clock tree in idle
     - 1.234 mW
     - 1.670 mW
     -

The top's clock trees take 0.84 mW more in the window. By unit the increase
falls mostly on ``u_peak`` (0.966 against 0.668 mW), ``u_seq`` (0.443 against
0.274) and ``u_ring`` (0.547 against 0.428); we did not split it further into
trunk and leaves.

Own checks
----------

Every check ran after its planted faults, and each fault failed its item.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on ``acq_top_row``
   * - floorplan
     - die 4,779.84 x 1,496.88 um (7,154,847 um2) in the 4,850 x 1,500 um
       slot; partitions MX, R180, MX, R180; channels 20 um, empty; nearest
       SRAM 92.1 um clear of a pin cluster; 178 pins on their edges;
       keep-out empty; utilization 22.9% at the floorplan
   * - spares
     - 69 groups in one grid, farthest nearest neighbour 132.3 um; 3,052
       registers, none over 150 um from a group, the farthest 89.5 um;
       8 revision pairs
   * - scan and flush
     - 32 chains of 708 to 745 flops (spread 5.2%), 2,980 flops; no
       crossing of stagger domains on a chain, so no lockup latch; SCAN PASS
   * - four-state reset, BIST, equivalence
     - no unknown; BIST PASS on 24 SRAMs from idle; equivalent to the ECO's
       patched sources
   * - flat timing
     - setup +0.237 ns (func and bist, slow), hold +0.093 ns (shift and
       capture, fast) across the hierarchy in four modes at both corners
   * - hold cells
     - top 1.16%, engine 1.38% of cell area
   * - reuse and views
     - 40 items of the partition's views equal release 1.4's; 14 hand-off
       views of the top
   * - strict antenna deck
     - no marker (801 s)

Sign-off
--------

``signoff run signoff/acq_top_row.toml --record``, 21 minutes::

  PASS  slack        96 of 96 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: synth_cells=10098 die_area_um2=7.1548e+06 power_mw=102.39
    setup_slack_ns=0.47702 hold_slack_ns=0.054112
  SIGNOFF PASS acq_top-row: 31 passed; not applicable: frozen, rebuilt, record

Setup is +0.477 ns in func and bist and +1.968 ns in shift and capture at the
slow corner, and hold +0.054 ns in every mode at the fast corner. Mutants
reach 93.3% (control 75.0%) by the design's own bench alone, line coverage
97.2% and branch coverage 94.6%. The first recording attempt stopped at
``lvs``: a scratch copy of the repository with links into this build folder
had written the spared partition's GDS again (a new header, the same
shapes, as ``make row-reuse`` found), so its sign-off no longer matched it.
The partition was signed off again first (SIGNOFF PASS, setup +0.214 ns and
hold +0.128 ns, equal to its record), and the scratch copy was removed.
