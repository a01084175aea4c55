003 Partition through detailed placement
========================================

The first run of the committed partition RTL (as of commit 76132d1) at full size, from synthesis
through detailed placement, with the bank channels of run 002. Setup is met
at the slow corner on ideal clocks, and no path is within 0.4 ns of failing.

Figures
-------

================================ ==========================
Figure                           value
================================ ==========================
synthesized cells                25,603 (4,958 flops)
synthesized cell area            449,149 um2
die                              1,054.6 x 1,062.2 um (1.120 mm2)
core                             1,045.9 x 1,047.1 um
utilization at floorplan         61.9%
scan flops swapped               4,958
cell area after placement        542,096 um2
utilization after placement      74.7% (81.3% with macros)
density overflow at the end      0.099
worst setup slack                +0.438 ns
total negative setup slack       0
worst hold slack (ideal clocks)  -0.612 ns
================================ ==========================

By unit, the matched filter holds 14,323 cells and 280,000 um2, the
differential unit 7,201 cells, the NCO 1,217, the coherent unit 1,406, the
BIST engines 1,314 and the control 128. The area grows by 21% from
synthesis to placement: the scan flops add 3.84 um in width each (about
70,000 um2), and timing-driven placement and repair add 28,500 um2 of
buffers and 645 tie cells.

Worst paths
-----------

- The 512x64 read path binds, as the plan expects. ``u_diff.u_sram.u_macro``
  to ``u_diff.rdata_q[62]`` and to ``u_bist.u_mbist_diff.captured[62]`` take
  6.787 ns in the macro and 0.196 ns in the BIST and scan multiplexer
  (``sg13g2_mux2_1``), with 0.438 ns left. The clock tree has to keep the
  macro and these flops within the 0.15 ns that the plan allows.
- Between flops, the differential multiply in ``u_diff`` is next:
  ``u_diff.iq_low[8]`` to ``u_diff.imag_part[32]`` with +0.493 ns, then the
  metric ``u_diff.larger[0]`` to ``u_diff.pk_metric[31]`` with +0.536 ns.
- The 256x32 read paths (``u_coh.rdata_q``) have +0.648 ns, and the banks'
  enables from ``test_mode`` +0.805 ns.
- Hold misses by up to 0.61 ns on ``u_diff.wdata_q`` into the 512x64 data
  inputs. That is the SRAM hold that the plan sizes repair for, read here on
  ideal clocks; it is repaired after the clock tree.

Not checked
-----------

The clock tree, hold repair and routing are not run. The slack is read on
wires estimated from the placement; run 002 shows that it reads 1 to 3 ns
worse on global routes before repair. The scan data pins of the flops are
open until the chains are stitched. The SRAM timing is the kit's Liberty.
