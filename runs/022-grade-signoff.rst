022 Sign-off and own checks of the 133 MHz grade
================================================

The grade's layouts of runs 020h and 021 were signed off whole with
``--record`` in the working checkout at commit ``ac80820``, one level after
the other. The commits from there to the release commit change documents,
the CI script, the own checks and make rules for views and checks, none of
which builds a layout. The release run (023)
rebuilt the same DEF and netlists from a clean clone and passed against this
record.

::

  signoff run signoff/acq_part_133.toml --record       (14 min 13 s)
  SIGNOFF PASS acq_part-133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  signoff run signoff/acq_top_133.toml --record        (11 min 52 s)
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS acq_top-133: 30 passed; not applicable: frozen, rebuilt, faults, record

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - Release 1.0 (run 015)
   * - Worst setup slack, every mode (slow)
     - +0.138 ns
     - +0.349 ns
     - +0.331 ns, +0.360 ns at 8 ns
   * - Worst hold slack, every mode (fast)
     - +0.113 ns
     - +0.122 ns
     - +0.099 ns, +0.069 ns
   * - Die area (goal)
     - 1.2422 mm² (1.223 to 1.249)
     - 6.6451 mm² (6.550 to 6.682)
     - 1.2359 mm², 6.6159 mm²
   * - Cell area
     - 570,242 µm²
     - 292,280 µm² (own logic)
     - 560,307 µm², 294,820 µm²
   * - Power in the workload window (typical)
     - 29.39 mW
     - 139.91 mW (engine)
     - 27.43 mW, 131.19 mW
   * - Static drop at the functional load
     - 0.085% (VSS)
     - 0.594% (VSS)
     - 0.09%, 0.57%
   * - Clock slew
     - 82 ps
     - 77 ps
     - 86 ps, 60 ps
   * - Coverage, lines and branches
     - 97.8%, 96.9%
     - 97.1%, 94.0%
     -
   * - Mutants, all and control
     - 86.7%, 80.0%
     - 100%, 90.0%
     -
   * - Block interval
     - 9,395 cycles
     - 9,395 cycles
     - 9,396 cycles

A block takes 9,395 x 7.5 ns = 70.46 µs against 9,396 x 8 ns = 75.17 µs in
release 1.0 (6.3% less). The bench counts one cycle less at 7.5 ns. We did not
trace why; the bench's ``ring_clk`` and ``tck`` are asynchronous to ``clk``,
so its crossings fall at other phases. The power rises by 7% for a clock 6.7% faster, and the energy of the
workload window (7,536 ns at both periods) is 1,054 nJ for the engine. The
partition's eight mutant survivors are release 1.0's (specification, section
Mutants that no run catches).

Own checks
----------

``make grade-checks`` on the same layouts, each check after its planted
fault (2 min 26 s):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - floorplan
     - partition 61.79% at the floorplan (62.0% within 0.34 points),
       channels, keep-out, pin sides, orientation and layers pass at both
       levels; the turned partition, the cell in the keep-out and the
       partition sized for a tenth more cells are rejected
   * - scan chains, flush
     - partition 7 chains of 708 to 709 flops, engine 32 chains of 708 to
       743 (4.9% apart); SCAN PASS through all 32 chains; the cut and
       joined chain is rejected by both
   * - four-state reset
     - netlists pass; ``u_peak.rpt_valid`` with its reset tied off is found
   * - netlist BIST at 7.5 ns
     - BIST PASS, all 24 SRAMs; a stuck data bit reports fail
   * - equivalence
     - both levels equivalent to the patched RTL; a changed gate in
       ``u_pmf`` and in ``u_smp_buf`` is found
   * - clocks
     - 512x64 offset 0.283 ns at the slow corner (target 0.30 ± 0.08) and
       0.121 ns at the fast corner (ahead, at most 0.38) in the partition and
       in all four copies; insertion at most 2.072 ns (slow) and skew at most
       0.357 ns in every domain with the macro's pin (``clk`` of the
       partition; ``clk_top`` 0.061, ``ring_clk`` 0.020, ``tck`` 0.020);
       hold cells 0.91% of the partition, 0.45% of the top, 0.86% of the
       engine; the copy with 60 kΩ into the macro's clock pin (offset
       0.076 ns) and release 1.0's clock faults are rejected
   * - flat timing
     - setup +0.144 ns in func and bist and +1.787 ns in shift and capture
       (slow), hold +0.096 ns in func and bist and +0.131 ns in shift and
       capture (fast), every partition copy with its own parasitics; the
       faulty partition is rejected at both corners
   * - drop at 1.25 times the shift load
     - VDD 0.139% partition and 0.605% top (0.744% of 2%), VSS 0.534% and
       0.696% (1.229%); the partition fed at one pin shape and the top
       without its east taps are rejected
   * - hand-off views
     - 28 views of the grade pass the view check, after its planted faults

The offset rule at the fast corner is ours: the plan's window is a slow-corner
figure, and at the fast corner every delay is about half as long, so there
the check asks only that the macro's clock lead its captures by no more than
the window's upper end.

Not run or not judged
---------------------

- The clock check's skew of 0.357 ns at the slow corner includes the
  macro's pin; without it the partition's sign-off skew is 0.096 ns.
- The stricter antenna deck of the closing notes was not run on the grade's
  GDS.
- The hand-off SPEF and the flow read one nominal extraction as in release
  1.0.
