039 Layout pass of the mended sources
=====================================

Three faults showed at the ports of every release: STATUS read idle for 8
to 9 ``clk`` cycles before each dwell's report entered the report buffer,
BIST run and inject written by one Update-DR crossed as two independent
bits, and the scan-enable assertion in ``u_test`` fired during the
documented scan entry. The mends (``e68c7f6``, with the assertion's
qualifier set right in ``303bff3``) change release 1.0's sources and every
patch, so every laid-out level was built again from the committed files and
signed off in every mode with ``make -j2 signoff SIGNOFF_FLAGS=--record`` on
commit ``6cc1648``.

Mends
-----

- RUNNING (``acq_seq``) is also held by ``sorter_busy`` from ``acq_peak``,
  which release 1.3 had added for the gating and which every release now
  has. RUNNING falls in the cycle after REPORT_FULL rises.
- The TAP loads inject with Update-DR and run at the next falling edge of
  ``tck`` (one added flop, ``run_update``, off the chains like the rest of
  the TAP). Inject has settled in the ``clk`` domain 92 ns or more before
  run can be seen there.
- Both scan-enable properties and release 1.3's gating property rest while
  ``rst_n_top`` is low and until it has been sampled high at the four edges
  of their look-back. The first qualifier (``e68c7f6``) was a delay line
  that left the check off at the one edge that judges the first move after
  the scan entry. A check of the mends against the plan showed it.

The skew bench (``make bist-skew``) failed on ``755f2b1`` at the three
landings within 0.3 ns of a ``clk`` edge, on the sources and on the ECO
copy::

  FAIL inject_late inject: fail = 0 or no done at 3 of 80 landings
  FAIL inject_late plain: fail = 1 or no done at 3 of 80 landings

and passes at every landing on the mended sources.

Checks of the mends
-------------------

Each mend has a check that failed on ``755f2b1`` and passes on the mended
sources. The bench is locked, so its two checks come as patches to copies
(``0865982``): ``tb/mends.patch`` for an extra bench of ``acq_top`` and
``eco/bench_mends.patch`` for the patched benches of the later releases. A
first version edited the locked files (``a51d89b``) and failed sign-off's
lock item, and was moved.

- ``rst_ring`` runs four more dwells and reads STATUS back to back through
  each dwell's end, with ``rpt_ready`` low so that every earlier copy is
  read before word 0 leaves. A ``ring_rst_n`` pulse restarts the status
  copies 15, 20, 25 and 30 cycles before the report, so their copies cover
  every phase of the 18 to 20 cycle copy period. On ``755f2b1``::

    BENCH FAIL at 458501.1 ns: rst_ring: ring reset 15 cycles before the report: STATUS read 0014, idle, in 4 reads before word 0 of the report

  and on the mended sources 4,102 reads a dwell, none idle.
- ``tap`` makes the integration note's scan entry with ``scan_en`` high
  through ``rst_n`` and checks that each output changes only at an edge that
  clocks its domain. On ``755f2b1`` the design's own assertion fired::

    %Error: acq_test.sv:178: Assertion failed in acq_tb.dut.u_test: acq_test: scan_en_int changed in a frame that clocks a domain

- ``make bist-skew``, as under Mends above.

Only one of the four dwells of ``rst_ring`` catches the fault on the
unmended sources today (the one 15 cycles before the report). The cover of
every phase rests on a copy period of at most 20 cycles at 8 ns, and is
weaker at 7.5 ns (the grade), where the copy period is 21 to 22 cycles.

Layout
------

The partitions' sources did not change, and all four partitions came out
with the figures of their last record to the last digit. Each top was
synthesized, placed, routed and recovered again by the flow as it stood.
The gated top missed our clock check's crossing balance, so it now buffers
the partition clock pins as the spared top does (``2fb9247``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Gated top (``make lp-clocks``)
     - Crossing registers, slow
     - Fast
     - Slow-corner late means
   * - without partition clock buffers
     - 0.110 ns (fails, limit 0.10)
     - not read
     - partitions 2.31 ns, top 2.41 ns
   * - ``sg13g2_buf_8`` at each pin (this layout)
     - 0.053 ns
     - 0.035 ns
     - partitions 2.41 to 2.42 ns, top 2.40 ns

Synthesis maps the tops differently with the changed sources. The gated
top has 10,482 cells against 10,025 before, spread over units whose code did
not change (``u_peak`` +253, ``u_bist`` +56, ``u_code`` +52), with 1.6% more
cell area. The unmended sources of ``755f2b1`` synthesized again gave
10,029 cells, so the difference comes from the mapping and not from the
mends.

Sign-off
--------

Every level passed::

  SIGNOFF PASS acq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_part-133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_part-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_part-sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS acq_top-133: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS acq_top-lp: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS acq_top-sp: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS acq_top-row: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Top
     - Setup (ns), before / after
     - Hold (ns), before / after
     - Power (mW), before / after
   * - ``acq_top``
     - +0.360 / +0.844
     - +0.069 / +0.081
     - 131.192 / 130.602
   * - ``acq_top-133``
     - +0.349 / +0.556
     - +0.122 / +0.057
     - 139.909 / 139.840
   * - ``acq_top-lp``
     - +0.103 / +0.409
     - +0.068 / +0.013
     - 102.235 / 102.094
   * - ``acq_top-sp``
     - +0.383 / +0.414
     - +0.056 / +0.075
     - 100.687 / 100.597
   * - ``acq_top-row``
     - +0.477 / +0.332
     - +0.054 / +0.023
     - 102.385 / 102.150

"Before" is each level's previous record in ``runs/signoff.csv``. The gated
top's hold slack of 13 ps and the derivative's 23 ps are the thinnest
margins in the project, and both are sign-off's own figures at the fast
corner.

Function items with the checks
------------------------------

On ``0865982`` (the checks as patches), ``signoff run --only
lock,design,bench,gatesim,coverage,mutants`` gave::

  acq_top      lock, design, coverage, bench, gatesim, mutants passed (all 90.0%, control 75.0% by the design's own bench)
  acq_top-133  lock, design, bench, coverage, gatesim, mutants passed (93.3%, 75.0%)
  acq_top-row  lock, design, bench, coverage, gatesim, mutants passed (93.3%, 80.0%)
  acq_top-lp   lock, design, coverage, bench, gatesim passed; mutants had not ended

The same runs of ``acq_top-sp`` and the four partitions had not ended when
the work landed. A clean clone of ``0865982`` passed all 56 CI steps (lock,
design, bench and coverage at all nine levels, mutants at release 1.0's
levels, the grade's top, the spared levels and the derivative top).

ECO levels
----------

The functional ECO on release 1.0's routed top and the metal-only ECO on the
spared top were also run on the new bases before they were taken out of the
build (``4dc38eb``). The functional ECO's frozen list named cells of the old
netlist (28 changes not excepted, 30 exceptions matching nothing), one
planted fault no longer applied to the rewritten patch, its chains 30 and
31 came out with other lengths than its record and failed the flush, and
its equivalence check gave no answer. The metal-only ECO first stopped
because its patch script compared a clock gate's enable by its support as
well as its values (``5ad44fb``), and then loaded a gated ring clock net to
249 ps at typical and left ``spare_g15_flop1`` on a crossing that its
configuration does not name. Both stages stay in the tree and last ran at
``755f2b1``.

Not run here: the stricter antenna deck and a release run from a clean
checkout.
