012 Partition signed off, shift-mode drop met, CI green
=======================================================

The last CI run on record stopped in the top's routing and early checks,
because ``make final`` did not build the partition's typical-corner timing
view that the top's configuration reads. With that view in ``make final``
(commit d97f833) a CI run on a clean clone of commit 23c4645, with an empty
home folder, passed all 19 steps, the new shift-mode drop step included.

The partition then had three whole sign-off runs. The third, on commit
30b9cf1, gave SIGNOFF PASS with 28 checks passed and nothing pending. A
change to the GDS merge (run 013) wrote the partition's GDS again, and the
partition passed once more on commit cae7929.

Causes and fixes
----------------

- Gate-level runs. Top-level RTL assertions ran around the partition netlist
  and fired before reset had acted (random starts) and in scan mode, where the
  partition's read-out outputs follow the chains. Every RTL check now holds
  from the first reset on, and the checks of the units whose inputs follow
  scan chains in a gate-level run stay off from test mode until the next
  reset (commits e2a4323, 486e7ca, 2a83418). The checked logic is unchanged,
  and the synthesized netlists of both levels came out with the same cells.
  The top's gate-level runs (``--only gatesim``) then failed on the SRAM
  wrappers' single-port check from random starts, and on the bench's report
  sink, which took a shifted word on the report port as a report start in
  scan mode. The wrappers now take the unit's reset for the check, and the
  sink pauses with the other checkers while scan mode is on (832a7a8). The
  eight failing runs (tap and rst_all, final netlist, three random starts and
  all ones) were repeated from sign-off's command files and pass.
- Partition global route. Five gcell edges had more wires than tracks where
  the channel between the bank rows meets the gap between the bank columns.
  Both were widened from 40 to 60 um (ff1b88c). The core stays 1,099.7 by
  1,100.0 um, because the macros' corners set its size. No edge is now over
  its real capacity.
- Partition DRC. The wider channel moved the upper bank row off its old track
  offset, and the router ran Metal1 along that row's pin edge at 0.20 um from
  the SRAMs' wide Metal1, against 0.22 um (rule M1.e, 7 places). The SRAM
  abstracts do not show those shapes, so each SRAM and its halo now get a
  Metal1 obstruction (469340a). DRC then passed.
- Top shift-mode drop. Three taps a side fed the TopMetal2 straps through the
  thin TopMetal1 straps. A core ring of 18 um bars joins every strap at both
  ends, in a die margin widened from 10 to 50 um (23c4645).

Sign-off lines
--------------

Partition, commit 30b9cf1 (13 minutes)::

  PASS  slack        84 of 84 items passed
  PASS  clocks       20 of 20 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS acq_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The earlier runs ended as follows::

  23c4645  FAIL  gatesim  fail pending/*: nothing fails under the pending row acq_part:gatesim: remove the row
  23c4645  FAIL  drc      fail rule/M1.e: 7 of '5.16. M1.e Min. space of Metal1 lines ...' at (20.45, 186.24) in acq_part ...
  862e628  SIGNOFF PASS acq_part: 28 passed

Own check of the top's drop at 1.25 times the shift load::

  before  FAIL  ir-shift-acq_top-VDD  1.481% at 1.25 times the load (12.80 mV at 96.36 mW), limit 1.00%, 6 sources
  after   PASS  ir-shift-acq_top-VDD  0.601% at 1.25 times the load (5.19 mV at 96.67 mW), limit 1.00%, 6 sources
  after   PASS  ir-shift-VDD          0.801% at 1.25 times the load (top 5.19 mV and partition 1.73 mV), limit 2.0%

Figures
-------

==================================== ===================== =====================
Figure                               before (run 007/011)  after (commit 30b9cf1)
==================================== ===================== =====================
partition setup, sign-off (ns)       +0.335                +0.331
partition hold, sign-off (ns)        +0.022                +0.099
partition clock slew, typical (ps)   235                   86
partition gcell edges over capacity  5 (695 over reserve)  0 (515 over reserve)
partition DRC                        clean                 clean
partition power, workload (mW)       28.0                  27.4
partition static drop (%)            0.07                  0.09
top drop at shift load, VDD / VSS    1.481% / 1.354%       0.601% / 0.709%
sum with the partition, VDD / VSS    1.615% / 1.445%       0.801% / 0.795%
top die (um)                         2,427 x 2,555         2,508 x 2,638
==================================== ===================== =====================

Not done or not checked
-----------------------

- 515 gcell edges of the partition's global route still use part of the
  reserve that the layer adjustments hold back for detailed routing. None is
  over its real capacity, and detailed routing is clean.
- The top's die grew by 5% for the ring. Its core and utilization are
  unchanged.
