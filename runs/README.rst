Runs
====

Each run of the layout flow that decided something has a row in
``runs.csv`` and a short record here. Figures come from the flow's own
reports in ``build/LEVEL/reports/``. Setup and hold are read at the slow
corner (1.08 V, 125 C) in the functional mode, with 5% derates early and
late, 240 ps of setup and 50 ps of hold uncertainty.

Columns
-------

============== ===========================================================
Column         Meaning
============== ===========================================================
run            Number of the run, which names its record
level          ``acq_part`` or ``acq_top``, ``acq_top_eco`` for the ECO level,
               ``acq_part_133`` or ``acq_top_133`` for the 133 MHz grade,
               ``acq_part_lp`` or ``acq_top_lp`` for the gated levels
cells          Synthesized cells without macros (``synth_units.txt``)
stage          Last stage reached: ``floorplan``, ``place`` (detailed
               placement), ``grt`` (a trial global route after placement)
               or ``route`` (detailed route, fill and extraction)
wns_ns         Worst negative setup slack, 0 when setup is met
worst_ns       Worst setup slack
tns_ns         Total negative setup slack
hold_ns        Worst hold slack; before the clock tree it is read on ideal
               clocks and only shows where hold repair will be needed
overflow       Placement density overflow at the end of global placement,
               or for ``grt`` the gcell edges over capacity; for ``route``
               the edges of the global route with more wires than tracks
drc            Router DRC count, ``-`` before detailed routing
cell_um2       Standard-cell area at the stage reached
util_pct       Utilization as the plan defines it: standard-cell area over
               the core less the macros and their halos
============== ===========================================================

Timing at ``route`` is read at the slow corner for setup and the fast
corner for hold, on the flow's own extraction with the platform's rules.
Timing at ``place`` is read on ideal clocks from wires estimated on the
placement. It is not a sign-off figure, and the SRAM models are the kit's,
so figures that rest on them are estimates.

Records
-------

- ``001-partition-outline.rst``: the pin cluster set the partition's
  width until its pitch fell to three tracks.
- ``002-partition-bank-channel.rst``: a single mouth of the bank channel
  overflowed in global routing, and a second channel between the columns
  cured it.
- ``003-partition-place.rst``: the partition at full size through detailed
  placement, with its worst paths.
- ``004-top-place.rst``: the top at full size through detailed placement,
  where the ring ports fail only as the constraints are read in the flow.
- ``005-kit-files.rst``: the flow reads the platform's files as sign-off
  does, and both levels meet setup at placement.
- ``008-partition-route.rst``: the partition through routing to GDS, where
  port buffers and a fixed tree bring it through sign-off's slack,
  electrical and clock checks.
- ``009-top-route.rst``: the top through routing to GDS, with the root gates
  at the centre and delay cells on the partitions' scan inputs.
- ``012-partition-signoff-pass.rst``: gated RTL checks, wider bank
  channels, Metal1 kept out of the SRAM halos and a core ring at the top;
  the partition passes its whole sign-off.
- ``013-top-signoff-pass.rst``: the GDS merge places mirrored blocks
  correctly, and both levels pass their whole sign-off on commit cae7929.

- ``014-review-commit-report-start.rst``: the commit register and report
  start flag that a second review called for after RTL freeze, and both
  levels signed off again on commit dc0cc81.
- ``015-release.rst``: the final limits, the recording run and the release
  run of ``make signoff`` from clean checkouts, both levels passing.
- ``017-bench-commit-wait-scan-mutants.rst``: bench runs for a commit that
  waits for a copy in flight and for scan mode entered in mid-report, and
  checkers at the SRAM and partition pins for the mutants that no port shows.
- ``016-worst-paths.rst``: the five worst setup and hold paths of each
  signed-off level, what limits each and what we would change first.
- ``018-eco-report-set.rst``: release 1.1's ECO on the routed top, the
  dwell's settings set in the report, and its figures against 1.0's.
- ``019-release-1.1.rst``: the recording run of the ECO level and the
  release run of ``make signoff`` over all three levels from a clean
  checkout.
- ``020-grade-partition.rst``: the 133 MHz grade's partition, the scheduled
  clock of the 512x64, the data slew and repair margins, and the capture
  fences that placement rejected.
- ``021-grade-top.rst``: the grade's top and its scan inputs in ``func``.
- ``022-grade-signoff.rst``: the recording runs and own checks of both
  grade levels, with the grade's figures beside release 1.0's.
- ``023-release-1.2.rst``: the release run of ``make signoff`` over all
  five levels from a clean checkout.
- ``024-power-baseline.rst``: release 1.1's power by unit and kind in
  sign-off's window, over a whole block and in idle, checked against
  sign-off's figure, as the baseline of release 1.3.
- ``025-lp-partition.rst``: the gated partition of release 1.3, its clock
  gates from synthesis, outline, the 512x64's clock against its gated
  captures, and the data slew and hold margin that sign-off asked for.
- ``026-lp-top.rst``: the gated top, the reset timing that lets synthesis
  gate it, and the partitions' clock buffers that balanced the crossing
  registers until the recovery stage came in, and were then taken out.
- ``027-antenna-strict.rst``: the stricter antenna deck on the ECO top, both
  grade levels and both gated levels, with its planted faults.
- ``028-lp-signoff.rst``: the recording runs, own checks and power of the
  gated levels, with release 1.1's power beside them in the three windows.
- ``029-release-1.3.rst``: the release run of ``make signoff`` over all
  seven levels from a clean checkout.

- ``036-row-floorplan.rst``: the derivative top in a row; the report
  buffer's entries at the east end overflowed the global route over the east
  inner SRAM, and they stand with the sorter at the middle channel.

- ``037-row-signoff.rst``: the derivative top's clock branches without a
  pin buffer, its grid against release 1.4's straps, its own checks and its
  recording run.

- ``038-release-1.5.rst``: the release run of all eleven levels from a
  clean checkout.

``signoff.csv`` is written by the sign-off command (``signoff run CONFIG
--record``) and holds the main figures of the last recorded run of each
level, which later runs are compared with.
