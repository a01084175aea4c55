033 Sign-off of the metal-only ECO level
========================================

``signoff run signoff/acq_top_mo.toml --record`` on the ECO layout of run
032 wrote the level's rows of ``runs/signoff.csv``::

  PASS  frozen       3 of 3 items passed
  PASS  goals        20 of 20 items passed, 0 s
  PASS  faults       4 of 4 items passed, 135 s
  SIGNOFF PASS acq_top-mo: 32 passed; not applicable: rebuilt, record

Two earlier runs failed first. In one, sign-off's netlist reader refused a
net named as the ``tiehi`` cell that drives it (fixed in the ECO stage, run
032). In the other, the gating bench of release 1.3 failed on STATUS bit 3,
which it expects at 0, and the IDLE bench's coverage build failed in the
simulator's generated code at a fork in its reset task; the gating bench
left the configuration, whose IDLE bench covers idle entry and exit, and
the reset task now releases in sequence. That run also showed the frozen
figures ``cells_added`` 1 and ``cells_removed`` 5 although the check's own
start and final cell lists (``frozen/start.txt``, ``frozen/final.txt``) are
equal line by line and its ``base_layers`` item finds 0 changes; the
configuration therefore judges added, removed and moved cells by that item.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - setup, spared top
     - setup, ECO
     - hold, spared top
     - hold, ECO
   * - func, bist (ns)
     - +0.3827
     - +0.3826
     - +0.0557
     - +0.0557
   * - shift, capture (ns)
     - +1.7965
     - +1.7965
     - +0.0557
     - +0.0557

Every mode's goal (within 20 ps of the spared top's) passes, equivalence
with the synthesized patched RTL passes with the spares under their own
names, the crossing check takes ``spare_g15_flop1`` as the snapshot of IDLE,
and the four RTL copies that take IDLE from the busy bit without its hold,
from RUNNING, inverted or without the report term each fail a run of the
design's bench (``bist``, ``bist``, ``workload``, ``stall``). Power in
sign-off's window is 100.69 mW, as the spared top's. Coverage reads 97.2%
of lines and 94.6% of branches; mutants 100% and 90.0% with every bench and
93.3% and 80.0% by the design's bench alone (bars 85% and 70%), with the
lost reset of ``seg_diff_init`` and the stuck enable of ``u_ctl.cell_a``
left in the control draw.

Own checks (``make mo-checks``): the chain check on the routed ECO top
(32 chains of 708 to 747 flops, 2,980 flops on chains with both used spares)
after its cut-and-join fault, the flush of every chain, the four-state reset
check, BIST of all 24 SRAMs from idle, the clock check at both corners, the
gated-net check (worst 120.5 ps at the typical corner; the slow corner's
list shows the partitions' 182.6 ps, which is not judged) and flat timing in
four modes at both corners passed, and 14 views were written and checked.
The clock and flat-timing scripts ran without a fault of their own on this
level; their faults are the spared levels' (run 030).
