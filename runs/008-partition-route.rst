008 Partition through routing to GDS
====================================

The partition was taken from its placed database through the clock tree,
repair on global routes, detailed routing with antenna repair, fill and the
GDS merge (``make part-gds``). Setup and hold are repaired at the slow and
fast corners together, hold to a margin of 0.1 ns. The figures below are read
on the flow's own extraction with the platform's rules, and the last column
by sign-off (``--only slack,electrical,clocks``), which extracts at minimum
and maximum RC.

Runs
----

================================ ========== ========== ========== ========== ==========
Figure                           008a       008b       008c       008d       008d,
                                                                             sign-off
================================ ========== ========== ========== ========== ==========
worst setup, slow (ns)           +0.255     -0.300     +0.169     +0.323     +0.282
total negative setup (ns)        0          -4.09      0          0          0
worst hold, fast (ns)            +0.094     +0.084     +0.085     +0.092     +0.045
clock slew at typical (ps)       not run    not run    not run    72         72
router violations                0          0          0          0          0
edges over the real capacity     6          6          6          5          not judged
hold cells, ``hold*`` share      0.67%      0.69%      0.68%      0.43%      not judged
================================ ========== ========== ========== ========== ==========

- 008a is the first route (commit 5dd18a5). The estimates after the tree
  went by the layer values alone, because reading the constraints again
  sourced the platform's wire values over the extraction rules.
- 008b applies the extraction rules to every estimate. Repair on global
  routes then met a worst path of -0.494 ns from ``test_mode`` through its
  buffer tree to the bank capture flops (``u_coh.rdata_q``). Timed in full,
  its result read -0.712 ns, so the repair took all its changes back.

- 008c lets that repair spend more area on speed (commit e3a7f28). Slack at
  global route went from -0.552 to +0.134 ns, and the estimate now reads
  within 0.07 ns of the extraction.
- After 008c sign-off failed one clock pin. A capture flop of the bank
  channel had been moved by setup repair after the tree, far from its leaf
  buffer::

    fail slew/func/typ_1p20V_25C: 235.45 ps (at most 150), u_coh.rdata_q[36]$_DFF_P_/CLK; 1 of 4958 pins over

  It also wanted a buffer at 33 output ports that flops drove directly. In
  008d every switching port is buffered before the tree and the buffers are
  kept, and setup repair after the tree moves no registers (commits cb8a7fd
  and a626068). Sign-off then passed all three groups::

    PASS  slack        84 of 84 items passed, 79 s
    PASS  electrical   37 of 37 items passed, 79 s
    PASS  clocks       20 of 20 items passed, 140 s
    figures: period_ns=8 setup_slack_ns=0.28249 hold_slack_ns=0.045118

Clock tree
----------

The tree of 008d has 1,174 buffers in 7 levels, with clusters of 8 sinks
for the kit's fanout limit. By the project's clock check at the slow corner the insertion
is 1.434 ns and the skew 0.151 ns, and the 512x64 and its 128 capture
registers lie within 0.057 ns. The 135 pin registers lie within 0.034 ns of
their mean. Sign-off gives a clock skew of 0.157 ns and a port skew of
0.084 ns.

Global route
------------

With the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the
global route leaves overflow in the bank block alone. There, 695 gcell edges
carry 2,057 wires more than their adjusted capacity, and 5 carry more wires
than they have tracks. The tightest spot is the column gap near (446, 245) um.

The five edges with more wires than tracks each carry one wire across a
gcell of capacity 0 at a bank's pin edge, where the pin lies across the
gcell boundary. We tried flat adjustments of 0, 0.1 and 0.2, and less on
Metal3, on the same tree. None removed the overflow in the channel, and with
no adjustment some BIST compare nets detoured round the bank block, which
read -9.1 ns before repair. Detailed routing closed with no violation in
13 s each time, so we kept the adjustments.

Run time
--------

At four threads the clock tree stage takes about 5 s, global route and its
repair 9 s, detailed route 10 to 15 s, fill and extraction 3 s and the GDS
merge 2 s.

Not checked
-----------

- The target of no overflow before detailed routing is not met in the bank
  block. The cause is the channel's cell density, which placement sets.
- The flow extracts once, with nominal rules, so its fast corner is timed
  on the same parasitics as the slow one.
- The stricter antenna deck for the top's GDS was not run. The partition's
  abstract carries antenna areas, so the top's own antenna repair sees them.
