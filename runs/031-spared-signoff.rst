031 Recording runs of the spared levels
=======================================

``signoff run signoff/acq_part_sp.toml --record`` and then
``signoff run signoff/acq_top_sp.toml --record``, on the layouts of run 030
(commit ``cd41948`` and the same files), wrote the spared levels' rows of
``runs/signoff.csv``::

  SIGNOFF PASS acq_part-sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_top-sp: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - acq_part-lp
     - acq_part-sp
     - acq_top-lp
     - acq_top-sp
   * - setup slack (ns)
     - +0.187
     - +0.214
     - +0.103
     - +0.383
   * - hold slack (ns)
     - +0.116
     - +0.127
     - +0.068
     - +0.056
   * - power in sign-off's window (mW)
     - 23.35
     - 22.98
     - 102.24
     - 100.69
   * - die area (um2)
     - 1,233,211
     - 1,244,374
     - 6,603,277
     - 6,655,219
   * - synthesized cells
     - 25,442
     - 25,442
     - 10,025
     - 10,059
   * - block cycles
     - 9,396
     - 9,396
     - 9,396
     - 9,396

By mode at the top (slow corner for setup, fast for hold): func and bist
+0.383 / +0.056 ns, shift and capture +1.796 / +0.056 ns.

Mutants drawn for the spared partition were caught 29 of 30 with every bench
and 25 of 30 (83.3%) by the design's own bench alone, which binds at a
release (bar 85%). Four are caught only by the gating bench (an inverted
address bit behind the first bank, a write enabled in test mode in the
512x64's wrapper, a BIST element step and a write flag of the differential
unit without reset) and one by no run (a bank's BIST inject arm stuck at 0,
which the OR of all fail bits hides). Release 1.3's recording run of the
gated partition read the same 83.3% on the same draw; its release run, from
another folder, drew otherwise and read 86.7%. The top reads 93.3% and 75.0%
(bars 85% and 70%). Control survivors at the top: ``seg_diff_init`` and
``u_seq.seg_diff`` without reset, and the stuck enable of ``u_ctl.cell_a``.
