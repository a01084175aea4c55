017 Commit wait, scan entry in mid-report and checkers at macro pins
====================================================================

Three gaps of the bench were closed with the RTL frozen at 8adc217. No file
under ``rtl/`` changed.

- No run made a COMMIT wait for a configuration copy in flight, so the rule
  that drops setting writes during the wait was specified but not simulated.
- No run entered scan mode in the middle of a report, so the report sink's
  pause and what the receiver sees on ``rpt_first`` afterwards were untested.
- The sign-off draws left mutants that no port shows: the March C- order,
  SRAM enables in test mode and a few registers without reset.

Changes
-------

- The ``commit`` run sends a CTRL write, an idle gap, a COMMIT and six writes
  of another search in back-to-back frames, and widens the gap until a write
  is dropped. With seed 1 the first try meets the copy and three writes are
  dropped. Each response must be the written value or the value kept, dropped
  writes may only come first and within 8 ``ring_clk`` cycles of the COMMIT,
  the registers read back as the model says, and the next dwell's report
  must match the model for the committed search. The ring checker accepts a
  dropped setting write only in that window.
- The ``tap`` run takes five words of a report, holds ``rpt_ready`` low and
  enters scan mode. After the exit and the resets, ``rpt_valid`` must stay
  low until the next report, whose first word carries ``rpt_first`` and is
  word 0 of dwell 0, the receiver drops exactly its five held words, and the
  report matches the model. The same run pulses ``rst_n`` in scan mode and
  requires the top and ring outputs to change only after an edge in cycle 0
  of a frame, and not at all while ``scan_en`` stays low.
- A second build of the bench binds checkers to every SRAM macro and
  partition (specification, section Checkers at macro and partition pins).
  It is an extra bench of the top's sign-off, and of the partition's in a
  configuration of its own, ``signoff/acq_part_checkers.toml``, because a
  release counts the partition's bench proper alone. With it in the
  partition's own configuration, mutant 6 (an SRAM address bit inverted at
  every access) is caught and so no longer set aside, and the bench proper
  alone then reaches 25 of 30 (83.3%), under the release bar of 85%.

Each new check was seen to fail on a planted input, in a scratch copy:

================================== ====================================== ==================
Check                              Planted input                          Result
================================== ====================================== ==================
ring checker's drop window         window of 0 cycles                     BENCH FAIL
commit meets a copy                12 idle words before the writes        BENCH FAIL
write responses                    wrong kept value                       BENCH FAIL
next dwell's settings              RTL copy dropping only PRN writes      report 3 differs
first word after scan              expect dwell 1                         BENCH FAIL
words dropped by the receiver      expect 6                               BENCH FAIL
scan frames at the outputs         mutants 6 and 104 of the top's draw    BENCH FAIL in tap
================================== ====================================== ==================

Figures
-------

From ``signoff run CONFIG --only design,bench,coverage,mutants`` and
``--only gatesim`` at both levels::

  acq_top            mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  acq_top            mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
                     all: 90.0% by the design's own bench alone, which is what binds at a release
  acq_part           mutants all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
  acq_part_checkers  mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
  acq_part_checkers  mutants control 100 % (at least 70), 20 of 20 caught

======================================= =============== ===============
Figure                                  before          after
======================================= =============== ===============
top mutants, all (bench proper)         86.7%           90.0%
top mutants, all (with checkers)        86.7%           96.7%
top mutants, control                    75.0%           90.0%
partition mutants, all and control      86.7%, 80.0%    86.7%, 80.0%
partition, with checkers                (none)          96.7%, 100%
top coverage, lines and branches        97.0%, 94.0%    97.0%, 94.0%
partition coverage                      97.8%, 96.9%    97.8%, 96.9%
partition bench runs                    11              12 (commit)
======================================= =============== ===============

Survivors that remain (one line each in the specification, section Mutants
that no run catches): ``inject_armed`` in one partition's BIST engine,
``read_go`` in ``acq_seq``, and the lost resets of ``seg_diff`` and
``seg_diff_init``.

Not done or not checked
-----------------------

- The partition's configuration still lists its eight survivors, because
  the checkers that catch seven of them run only in the separate
  configuration.
- The commit run meets a copy in flight by the clock phases of seed 1. It
  fails if no try meets one, but other seeds were not run.
- Verilator stops at the first failure, so each planted input above was run
  on its own.
