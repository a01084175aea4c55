040 Checks of the mended sources left from run 039
===================================================

Run 039 signed off every laid-out level built from the mended sources, but
sign-off's function items with the checks of the mends had ended only at
``acq_top``, ``acq_top-133``, ``acq_top-row`` and (without mutants)
``acq_top-lp``, and the stricter antenna deck had not been run on the new
layouts. This run takes both up on commit ``528c664``, whose design, flow,
benches and configurations equal ``0865982`` (only the interface
specification changed since). The layouts are those of run 039, and ``make
final bench-src eco-src sp-gds lp-gds grade-gds row-gds`` found every stage
up to date before the run.

Function items
--------------

``signoff run signoff/LEVEL.toml -j 2 --only
lock,design,bench,gatesim,coverage,mutants`` with its own ``--out``, six
levels side by side::

  level          lock design bench coverage gatesim mutants (all, control)   time
  acq_part       pass  pass   pass   pass     pass    86.7% (26/30), 80.0%   22 min
  acq_part-133   pass  pass   pass   pass     pass    86.7% (26/30), 80.0%   27 min
  acq_part-lp    pass  pass   pass   pass     pass    96.7% (29/30), 100%    28 min
  acq_part-sp    pass  pass   pass   pass     pass    96.7% (29/30), 100%    30 min
  acq_top-lp     pass  pass   pass   pass     pass    100% (30/30), 85.0%    37 min
  acq_top-sp     pass  pass   pass   pass     pass    100% (30/30), 85.0%    41 min

Every level's verdict was ``SIGNOFF PARTIAL ... 6 passed``. The gate-level
simulation ran all twelve runs of the bench on the synthesized and the
final netlist from three random starts and from all ones. Apart from
``acq_part``, which reads the locked bench as released, these levels read
the patched bench of the later releases, which carries the ``rst_ring`` and
``tap`` checks of the mends, so those checks now pass on the netlists of
these five levels (run 039 ran them on the netlists of ``acq_top-133`` and
``acq_top-row``). Lines and branches: 97.8% / 96.9% (``acq_part``,
``acq_part-133``), 97.8% / 97.3% (gated and spared partitions), 97.2% /
94.6% (gated and spared tops).

Stricter antenna deck
---------------------

``make -k -j4 antenna-acq_top_133 antenna-acq_top_lp antenna-acq_top_sp
antenna-acq_top_row`` (one thread each; the partitions' GDS did not change
and keep their earlier result)::

  strict antenna deck flags both plates, and stops without a GDS and on a changed kit deck
  strict antenna deck on build/acq_top_sp/final.gds (acq_top), 1 thread(s), 1042 s
  0 markers in 0 rules, 0 over a ratio of 220
  strict antenna deck on build/acq_top_133/final.gds (acq_top), 1 thread(s), 1052 s
  0 markers in 0 rules, 0 over a ratio of 220
  strict antenna deck on build/acq_top_lp/final.gds (acq_top), 1 thread(s), 1059 s
  0 markers in 0 rules, 0 over a ratio of 220
  strict antenna deck on build/acq_top_row/final.gds (acq_top), 1 thread(s), 1184 s
  0 markers in 0 rules, 0 over a ratio of 220

Not run again here: the layout items of any level, which run 039 recorded.
