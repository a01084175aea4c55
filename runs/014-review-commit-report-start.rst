014 Commit register and report start flag after RTL freeze
===========================================================

RTL was frozen at commit 2a83418 (run 013). A second review of the plan then
gave cases that the frozen RTL fails, which is the reason for the changes
below. Each case has a row in the design review table (rows 16 to 18).

- A dwell could start with half of a new search. The engine copied the
  register file at each dwell start, so a dwell that started between a host's
  PRN write and its carrier writes searched a mix of two searches.
- A report receiver that had taken part of a report when ``rst_n`` alone was
  asserted could not fall back in step, because every metric word can look
  like a report header.
- The phase of the divided scan clocks was already set at the boundary by the
  tester's release of ``rst_n`` in scan mode, so that case needed no change.

Changes
-------

- Search settings reach the engine only through a write to COMMIT (0x05),
  which loads them into the committed set in one ``ring_clk`` cycle, and
  STATUS.SET gives the commit that the last dwell start took (commits 279587a
  and 8adc217).
- ``rpt_first`` marks word 0 of each report (279587a).

A first form of the committed set held a second copy of all settings, about
160 flops. That made the top's four scan chains 780 flops long against the
partitions' 708, 10.2% apart, over the 10% balance, and the chain count is
fixed. The committed set is therefore the existing ring-side snapshot, which
a commit loads while no copy is in flight. The bench's commit and ring runs
then failed against the interface specification as first written::

  commit: SETS after the second commit of search A: reads 0002, expected 0003
  commit: dwell 3 ... STATUS.SET is 2, expected 3
  ring:   back-to-back COMMIT frame 3 is 2, expected 3

A setting write that came while a commit waited for a copy in flight
cancelled the commit, and a COMMIT read returned the committed set's count
rather than the count of commits. A waiting commit now drops setting writes
(each answers with the value that its register keeps, as any dropped write
does), a COMMIT read returns the count, and only CTRL writes set the dirty
bit, so that copies in flight, and waits, are rare. All 12 bench runs then
pass.

Sign-off's crossing check on the new top found a chain ending on a ring
register (``u_ring.u_regs.freq_words[25]``) whose output reached a scan
output port timed on the main clock. The stitch now ends no chain on a flop
behind the ring clock mux (75f08e3).

Both levels then passed their whole sign-off again on commit dc0cc81, the
partition first (13 minutes) and then the top (12 minutes)::

  SIGNOFF PASS acq_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  PASS  bench        17 of 17 items passed, 67 s
  PASS  gatesim      24 of 24 items passed, 217 s
  PASS  slack        96 of 96 items passed, 81 s
  PASS  drc          3 of 3 items passed, 701 s
  SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

================================ ================ ================
Figure                           before (2a83418) after (8adc217)
================================ ================ ================
bench runs                       11               12 (commit)
top flops                        3,007            3,030
longest top chain, spread        735, 3.8%        741, 4.7%
top setup at route, slow (ns)    +0.969           +0.511
top hold at route, fast (ns)     +0.084           +0.103
top setup, sign-off (ns)         +0.857           +0.360
top hold, sign-off (ns)          +0.056           +0.069
top power, workload (mW)         131.4            131.2
================================ ================ ================

Not done or not checked
-----------------------

- The dropped setting write during a waiting commit is specified but no
  bench run makes a commit wait for a copy in flight, so that path is only
  read, not simulated.
- The reference model has no register ring, so the commit rule is in the
  interface specification and the bench alone.
