009 Top through routing to GDS
==============================

The top was taken through the same stages as the partition in run 008, on
the routed partition's views (``make top-gds``). Before the tree the five
root clock gates of ``u_test`` are moved to the centre of the four partition
clock pins, at (1128.4, 1277.6) um, where placement had left them 420 um to
the east. The tree builder then reads each partition's clock latency from its
timing view and balances the top's own branch against it.

Runs
----

================================== ========== ========== ========== ==========
Figure                             009a       009b       009c       009c,
                                                                    sign-off
================================== ========== ========== ========== ==========
worst setup, slow (ns)             +0.778     +0.823     +0.797     +0.701
worst hold, fast (ns)              +0.102     +0.100     +0.104     +0.065
worst hold in shift, fast (ns)     -0.056     -0.098     +0.101     +0.101
crossing registers, slow (ns)      0.021      0.090      0.018      not judged
crossing registers, fast (ns)      -0.014     0.018      -0.015     not judged
router violations                  0          0          0          0
global route overflow              0          0          0          not judged
hold cells, ``hold*`` share        0.48%      0.17%      0.22%      not judged
================================== ========== ========== ========== ==========

The crossing rows give the late mean of the top's 528 crossing registers less
that of the partitions' pin registers, by the project's flat clock check.
The shift row is sign-off's figure in every column.

- 009a is the first route with the gates at the centre (commit 4aa7ce4,
  checked at commit 87418ea). Sign-off's slack check failed hold in shift
  and capture on the scan inputs that go from the top's ports straight to
  the partitions' pins::

    fail hold/shift/fast_1p32V_m40C: -0.056314 ns (at least 0), scan_in[7] to u_part1/scan_in[0]; 11 of 6332 endpoints miss

  In shift their input delay counts from the edge of a partition domain that
  has no register at the top. The flow reads only the functional
  constraints, where the same paths have about 0.5 ns of hold slack, so its
  repair never saw them.
- 009b tried one buffer after the top's root gate (commit ce825a7), because
  our own estimate compared the top's registers with the mean of all
  partition registers and read them 0.16 ns early. The flat clock check,
  which compares the pin registers, showed that the branch had been balanced
  already and that the buffer moved the top's crossing registers to 0.09 ns
  after the partitions'. We took it out again (commit 1c2a7aa).
- 009c puts one ``sg13g2_dlygate4sd3_1`` in front of each of the 28 partition
  scan inputs that a top port drives (``flow/acq_top/grt.tcl``). Sign-off's
  slack, electrical and clock checks then passed every item, and only the
  two rows of the pending list for these misses are left to remove::

    fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row acq_top:slack:hold/shift/fast_1p32V_m40C: remove the row
    PASS  electrical   37 of 37 items passed, 48 s
    PASS  clocks       41 of 41 items passed, 97 s
    figures: period_ns=8 setup_slack_ns=0.70141 hold_slack_ns=0.064583

Clock tree
----------

By the flat clock check of 009c at the slow corner, the top's own domain
after its root gate has an insertion of 1.994 ns and a skew of 0.113 ns, and
each partition domain 2.05 ns and 0.151 ns, against 5.1 and 0.6 ns. The
partition clock pins are reached at about 0.6 ns, of which the trunk from
the west edge to the gates takes about 0.35 ns, so the partitions' branches
after the gates are short and alike. The top's own branch is about 1.2 ns
long, because it has to match the partitions' inner trees. The crossing
registers of both levels lie within 0.037 ns of one mean at the slow corner
and 0.033 ns at the fast one.

Not checked
-----------

- The flow repairs hold on the functional constraints alone. Paths that
  only the scan modes show are found by sign-off's slack check, as here.
- The stricter antenna deck was not run on the top's GDS. Global routing
  added 11 diodes, and the router bridged the rest.
- The whole sign-off of the top was not run.
