006 Outline sized for scan flops, chains stitched
=================================================

Run 005 placed the partition at 74.5% utilization by the plan's definition,
against a target of 62%. The floorplan had been sized on the synthesized
cells, and the scan swap then widened all 4,958 flops (``sg13g2_dfrbpq_1``
to ``sg13g2_sdfrbpq_1``), which added about 70,000 um2 after the outline
was fixed. The floorplan check failed on it::

  FAIL     floorplan-acq_part-utilization   74.5% of 717432 um2 free core

Fix
---

- The floorplan counts every flop at its scan twin's size when it sizes the
  core, so the outline holds the cells that placement will hold.
- The chain count was fixed from this synthesis: 7 chains per partition and
  4 in the top (32 in all). Six per partition would have given 826 flops a
  chain against the top's 735, 12% apart, over the 10% limit.
- The TAP (54 flops on ``tck``) and ``u_test`` (13 flops that make the domain
  clocks, the internal scan enable and the reset bypass) stay plain flops.
- The placement stage stitches the chains by location after global
  placement.

Results
-------

================================ ============= ============= ============= =============
Figure                           part, 005     part, 006     top, 005      top, 006
================================ ============= ============= ============= =============
synthesized cells                25,600        25,587        11,982        11,793
die (um)                         1,054.1 x     1,108.3 x     2,318.4 x     2,426.9 x
                                 1,062.2       1,115.1       2,449.4       2,555.3
utilization after placement      74.5%         64.4%         36.4%         34.0%
worst setup slack (ns)           +0.384        +0.370        +0.834        +0.960
worst hold slack, ideal clocks   -0.563        -0.564        +0.118        +0.084
scan chains (flops)              none          7 x 708-709   none          4 x 735
================================ ============= ============= ============= =============

The floorplan check, the chain check and the gate-level flush of all 32
chains pass on this placement. Hold is read on ideal clocks and only shows
the SRAM data inputs that hold repair must fix after the clock tree.
