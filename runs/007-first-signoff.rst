007 First whole sign-off of the routed partition
================================================

Both levels were taken from placement through the clock tree, global and
detailed routing, fill and the GDS merge (``make final``, commit 81e392a).
The partition then had its first whole sign-off run in every mode
(``signoff run signoff/acq_part.toml``, 13 minutes at 8 cores). The top had
the routing, antenna, slack and constraint checks only.

Sign-off lines
--------------

Partition, 26 checks passed::

  PASS  slack        84 of 84 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  FAIL  clocks       16 of 20 items passed
        fail slew/func/typ_1p20V_25C: 235.45 ps (at most 150), u_coh.rdata_q[36]$_DFF_P_/CLK; 1 of 4958 pins over
  FAIL  gatesim      19 of 22 items passed
        fail final/test=tap: ... acq_seq: a read-out word outside a read-out
  SIGNOFF FAIL acq_part (not signed off): 26 passed; failed: gatesim, clocks, record

Top, partial::

  FAIL  slack        94 of 96 items passed
        fail hold/shift/fast_1p32V_m40C: -0.056314 ns (at least 0), scan_in[7] to u_part1/scan_in[0]; 11 of 6332 endpoints miss
  PASS  routing      6 of 6 items passed

Figures
-------

=================================== ============ ============
Figure                              partition    top
=================================== ============ ============
router violations                   0            0
worst setup slack (ns)              +0.335       +0.755
worst hold slack (ns)               +0.022       -0.056
clock insertion, skew (ns)          1.34, 0.21   not judged
clock slew at typical (ps)          235          not judged
hold cells, share of cell area      0.41%        0.45%
power in the workload window (mW)   28.0         not run
static IR drop, VDD                 0.07%        not run
=================================== ============ ============

Causes and next steps
---------------------

- The clock slew came from one capture flop that setup repair after the tree
  had moved into the bank channel, far from its leaf buffer. Setup repair
  after the tree now moves no registers, and port buffers are kept (commits
  cb8a7fd and a626068); the partition has not had a whole sign-off since.
- The gate-level runs stop on RTL assertions of the top, which run around
  the partition's netlist. They fire before reset has acted from random
  starts, and in scan mode, where the partition's read-out outputs follow the
  chains. The assertions must be gated by reset and scan mode.
- The top's hold miss is on the scan inputs that enter a partition directly.
  The top sees the partition's pin through its timing view, and no hold
  buffer was added on those ports.
- Nothing here was recorded into ``runs/signoff.csv`` yet, so ``record``
  fails.
