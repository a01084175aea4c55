005 Kit files as sign-off reads them
====================================

The early sign-off run could not read the partition's placed DEF. The flow
had read the kit's own technology LEF, whose via rule for TopVia1 is called
``viaTop1Array``, and the power grid's vias in the DEF named it. Sign-off
reads the flow platform's LEF and Liberty, where the same rule is
``viagen56``::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

Fix
---

Synthesis and every layout stage now read the platform's technology LEF,
cell LEF and cell Liberty, and the platform's SRAM views where it has them
(the 512x64). The 256x32 still comes from the kit's SRAM folder, as in
sign-off. The platform's LEF also differs in the TopMetal1 pitch (2.28 um),
which the flow's tracks already used.

The same run picked up the top's constraints with the ring clock
multiplexer held on ``ring_clk`` (commit d60e026), which removed the
failures of run 004, and the RTL of commit d60e026.

Results
-------

================================ ============= ============= ============= =============
Figure                           part, 003     part, now     top, 004      top, now
================================ ============= ============= ============= =============
synthesized cells                25,603        25,600        12,062        11,982
die (um)                         1,054.6 x     1,054.1 x     2,319.4 x     2,318.4 x
                                 1,062.2       1,062.2       2,449.4       2,449.4
utilization at floorplan         61.9%         61.8%         29.2%         29.1%
utilization after placement      74.7%         74.5%         37.0%         36.4%
cell area after placement (um2)  542,096       540,733       288,281       283,551
density overflow                 0.099         0.099         0.100         0.098
worst setup slack (ns)           +0.438        +0.384        -1.793        +0.834
total negative slack (ns)        0             0             -331.4        0
worst hold slack, ideal (ns)     -0.612        -0.563        +0.109        +0.118
early sign-off                   not readable  PARTIAL       not run       PARTIAL
================================ ============= ============= ============= =============

The early runs pass lock, sdc, constrained and exceptions at both levels.
They note the open scan data pins of the swapped flops (4,958 in the
partition, 3,031 pins at the top), which only an early run allows.

Worst paths now
---------------

- Partition: the 512x64 read, ``u_diff.u_sram.u_macro`` to
  ``u_diff.rdata_q[50]`` and ``u_bist.u_mbist_diff.captured[50]``, +0.384 ns
  after 6.749 ns in the macro. Between flops, the metric in ``u_diff``
  (``u_diff.smaller[2]`` to ``u_diff.pk_metric[31]``, +0.449 ns) and the
  differential multiply (``u_diff.held_current_i[1]`` to
  ``u_diff.ii_high[22]``, +0.464 ns).
- Top: the peak sorter's shift, ``u_peak.move_cell[78]`` to
  ``u_peak.entry_cell[77]``, +0.834 ns; then ``u_peak.move_cell[60..63]``
  (+1.14 to +1.19 ns), the partitions' ``rst_n`` pins (+1.13 ns at
  ``u_part2``) and the sample buffer's reads (``u_smp_buf.capture[24]``,
  +1.171 ns).

A trial global route without layer adjustments found no overflow at either
level. Read on those routes before any repair, the worst setup slack was
-2.62 ns in the partition and +0.97 ns at the top.
