011 Own timing and power checks on the routed levels
====================================================

We ran the project's three checks of the routed levels for the first time:
the clock tree targets (``make check-clocks``), flat timing across the
hierarchy (``make flat-timing``) and the static drop at the shift load
(``make ir-shift``). Each reads the ``final.def``, ``final.v`` and
``final.spef`` that the flow writes, in the layout tool, one corner a
session. The layouts were those that the flow of commit 87418ea built. Each
target first runs a copy with planted faults, which it must reject.

Clock tree
----------

The check reads the functional constraints with the test pins held, as
sign-off does, and takes the early and late latency of every register clock
pin, the SRAMs' included. Insertion delay is the latest late latency. Skew is
the larger of the spreads of the early and of the late latencies, so the
derates do not count as skew. At the top the view is flat, and the main clock
is split into domains at the five root gates of ``u_test``. The registers
behind ``u_gate_partN`` are partition N's domain, counted from the ``clk``
port of the top. Every register must fall into exactly one domain.

============== ========== =================== ================ =================
Level          Domain     Registers           Insertion (ns)   Skew (ns)
                                              slow / fast      slow / fast
============== ========== =================== ================ =================
partition      clk        4,963               1.434 / 0.634    0.151 / 0.090
top (flat)     clk_part0  4,963 each copy     2.049 / 0.948    0.151 / 0.090
top (flat)     clk_part1                      2.048 / 0.947    0.151 / 0.090
top (flat)     clk_part2                      2.049 / 0.948    0.151 / 0.090
top (flat)     clk_part3                      2.049 / 0.948    0.151 / 0.090
top (flat)     clk_top    2,568               1.996 / 0.883    0.107 / 0.036
top (flat)     clk        9                   1.977 / 0.862    0.010 / 0.004
top (flat)     ring_clk   380                 1.052 / 0.485    0.021 / 0.011
top (flat)     tck        54                  0.766 / 0.339    0.061 / 0.036
limit                                         5.1              0.6
============== ========== =================== ================ =================

The domain ``clk`` at the top holds the nine flops of ``u_test`` that lie
ahead of the root gates. The other targets of the tree all pass.

- The 512x64's clock pin and every register that captures its read data lie
  within 0.057 ns of each other at the slow corner and 0.027 ns at the fast
  one, against 0.15 ns. There are 128 such registers, not 64: the BIST engine
  captures the read data in its own 64 flops (``u_bist.u_mbist_diff.captured``)
  beside ``u_diff.rdata_q``. Both sets are held to the limit.
- The partition's 135 pin registers lie within 0.034 ns (slow) and
  0.015 ns (fast) of their mean. In the flat top, the top's 528 crossing
  registers and the 4 x 135 pin registers of the copies lie within 0.036 ns
  and 0.031 ns of one common mean, against 0.1 ns. The top's registers
  arrive 0.021 ns after the partitions' at the slow corner and 0.014 ns
  before them at the fast one.
- Hold cells take 0.64% of a partition's standard-cell area, 0.08% of the
  top's own and 0.58% of the whole engine, against 2%.

We count as a hold cell every instance that hold repair named ``hold*`` and
every delay cell, because the flow bars delay cells from all other steps.
This is why our figure for the partition is larger than the flow's own stage
report, which counts the names alone:

=============================== ==================== =================
Partition hold cells            Flow's stage report  Own check
=============================== ==================== =================
cells counted                   ``hold*`` only       ``hold*`` and every
                                                     ``sg13g2_dlygate*``
area (um2)                      2,373.2              3,581.6
share                           0.43%                0.64%
=============================== ==================== =================

The difference is 76 delay cells named ``input*`` and 7 named ``rebuffer*``
or ``load_slew*``. They carry the names of port and repair buffers, so hold
repair most likely resized those buffers into delay cells.

Flat timing
-----------

The top's netlist is linked with the partition's netlist in all four copies,
the top's parasitics are read whole and the partition's once per copy with
``read_spef -path``. Every driver had parasitics, none in part only. Each mode
is read as sign-off reads it.

======= ======================= ======================= ===================
Mode    Setup WNS (ns)          Hold WNS (ns)           Worst across the
        slow / fast             slow / fast             edge, hold fast
======= ======================= ======================= ===================
func    0.323 / 2.699           0.314 / 0.077           0.198
shift   0.187 / 4.792           0.314 / 0.104           0.496
capture 0.187 / 4.792           0.314 / 0.104           0.198
bist    0.323 / 2.699           0.314 / 0.077           0.198
======= ======================= ======================= ===================

TNS is 0 everywhere. The worst hold path across the edge in func is::

    Startpoint: u_part2/u_diff.pk_valid$_DFF_PN0_
    Endpoint: u_peak.in_valid[2]$_DFF_PN0_
                0.198   slack (MET)

Sign-off of the top, with the partition as its timing view, lists a hold
miss in shift at the fast corner from ``scan_in[7]`` into partition 1. The
flat view meets it:

===================================== ==================== ==============
``scan_in[7]`` into ``u_part1``,      Top with the         Flat view
shift, fast corner, hold              partition's view
===================================== ==================== ==============
slack (ns)                            -0.056               +0.599
clock arrival the input delay         ideal edge           0.809 ns
counts from
===================================== ==================== ==============

The input delays of the scan ports count from the mean clock arrival of
their domain's registers. In the flat view that is 0.809 ns after the edge.
The likely cause of the difference is that the partition domains have no
register of their own at the top, so in the hierarchical view the delay
counts from the ideal edge while the capturing flop inside the partition is
clocked about 0.8 ns later. We have not confirmed this in sign-off's own
scripts, and the pending row for that check stays as it is.

Shift-mode drop
---------------

The shift load has every flop output and every data input changing in half
of its domain's pulses (40 ns apart). The scan flush shifts uniformly random
bits, so this is its expected toggle rate. The clocks toggle as the shift
constraints define them, so the trunk ahead of the root gates runs at 8 ns.
The partition is fed along its TopMetal1 pins every 60 um, where the top's
TopMetal2 straps cross them. The top is fed at its six taps of each rail, and
each partition copy draws the partition's own shift power. Static drop is
linear in the load, so the figures at 1.25 times the load are the drops at
the load times 1.25. Each level may take 0.8% at the load, which is 1.0% at
1.25 times the load, and the two together 2.0%.

=========== ====== ============= ================= ===================
Level       Rail   Power (mW)    Drop (mV)         Drop at 1.25 times
                                                   the load
=========== ====== ============= ================= ===================
partition   VDD    21.87         1.15              0.133%
partition   VSS    21.87         0.78              0.091%
top         VDD    96.36         12.80             **1.481%**
top         VSS    96.36         11.70             **1.354%**
sum         VDD                  13.95             1.615%
sum         VSS                  12.48             1.445%
=========== ====== ============= ================= ===================

The sums pass, but the top's grid takes more than its share on both rails,
so ``make ir-shift`` fails::

    FAIL     ir-shift-acq_top-VDD    1.481% at 1.25 times the load (12.80 mV at 96.36 mW), limit 1.00%, 6 sources
    FAIL     ir-shift-acq_top-VSS    1.354% at 1.25 times the load (11.70 mV at 96.36 mW), limit 1.00%, 6 sources

The cause is the four partitions' 87.5 mW, carried over about 1.2 mm of
TopMetal2 from the taps at the west and east edges. With the partitions'
power set to zero the top's own 8.9 mW drop 2.78 mV on VDD (0.32%). The
worst nodes are the partition instances, and the worst standard cell of the
top (at its north-east corner) sees 11.2 mV, 1.30% at 1.25 times the load, so
the miss does not rest on how the partition's current is spread over its
pins. Wider or denser TopMetal2 straps over the partitions would mend it.

Planted faults
--------------

=============================== ============================================
Copy                            Items that failed, as expected
=============================== ============================================
partition with slow root wires, parasitics, coverage, insertion, skew,
a slow last wire into the       512x64 branch, pin registers, hold cells
512x64's and a pin register's   (5.05%)
clock pins, one net without
parasitics, one flop without
clock, repair buffers named
``hold*``
the same copy in the flat top   insertion and skew of all four partition
                                domains, 512x64 branches, crossing
                                registers, hold cells per copy and for the
                                engine (4.48%); flat setup, hold and
                                parasitics at both corners
partition with one TopMetal1    partition drop (34.4% on VDD)
pin shape a rail
top without its three east taps top drop on both rails, and the sums
a rail
=============================== ============================================

Not checked
-----------

- The flow writes one extraction, so the fast corner is timed on the same
  parasitics as the slow one. Sign-off extracts with its own minimum and
  maximum rules.
- The shift activity is vectorless. No dump of the gate-level flush was
  taken, so glitches and the exact activity of the logic between flops are
  not counted. The drop was read at the slow corner only.
- How the drop tool spreads a partition instance's current over its pins at
  the top was not examined.
- ``ir-shift`` is not in CI, because it fails and the pending list has no
  row for its two items yet.
