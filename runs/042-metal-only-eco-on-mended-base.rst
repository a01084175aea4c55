042 Metal-only ECO on the mended spared top
============================================

Run 039 left the metal-only ECO of release 1.4 outside the build, because
on the spared top laid out from the mended sources it failed our gated
clock check and its configuration named a spare that no longer carried the
IDLE snapshot. We read the patch report of that attempt and found the
cause, changed the spare choice in ``scripts/mo_patch.py`` (``f98576e``)
and ran the stage, its own checks and sign-off again on that base.

Cause
-----

The patch assigns each added register to the free spare flop nearest to
the centre of its connections. The clock is one point among them, so the
IDLE snapshot (``u_ring.u_cdc.snap_idle``) went to ``spare_g14_flop1``,
about 280 um west of the four leaf buffers of its gated clock
(``u_ring.clockgate$_1``). No leaf lay within 60 um, so a spare buffer
became a new leaf, and the nearest branch with room was the clock gate's
own output, 301 um away::

  leaf_buffer spare_g14_buf clock u_ring._0008_ 301.1 spare_g14_flop1
  FAIL gated_clocks-acq_top_mo-typ-u_ring-clockgate$_1 ... worst slew 249.0 ps (u_ring.clockgate$_1/GCLK), limit 150

Feeding the new leaf from the nearest leaf instead (a trial, not kept)
passed the slew at 90.9 ps but routed the 296 um net 96.5 um above Metal4,
against the ECO's own target of 20 um::

  FAIL upper_layers         1 changed nets with more than 20 um above Metal4: clknet_leaf_1_u_ring__0008_ 96.5 um

Fix
---

- An added flop first looks among the spares from which its clock pin can
  join a leaf of its clock with room within 60 um, then among those within
  150 um of any driver of its clock, and only then at all of them. Within
  the chosen set it still takes the one nearest to its connections.
- A new clock leaf prefers a branch driven by a buffer to a clock gate's
  output.

The configuration now names the new snapshot spare in its crossing entry.

Result of the stage
-------------------

``make -f Makefile -f tools/mo.mk -f mo/stage.mk -f mo/checks.mk mo
mo-report`` (the stage is outside the build) on the routed spared top of
run 039::

  spare_used spare_g14_flop1 sg13g2_sdfrbp_1 group 14 for u_ring.u_cdc.ring_idle$_DFFE_PN0P_
  spare_used spare_g15_flop0 sg13g2_sdfrbp_1 group 15 for u_ring.u_cdc.snap_idle$_DFFE_PP_
  hookup spare_g14_flop1 CLK clknet_leaf_6__0845_ clkbuf_leaf_6__0845_ 8 55.9
  leaf_buffer spare_g15_buf clock clknet_0_u_ring__0008_ 109.0 spare_g15_flop0
  PASS upper_layers         0 changed nets with more than 20 um above Metal4
  PASS router_violations    0
  PASS spares_used          7 of at most 20
  PASS masks                Metal5, Via4, Metal4, Metal1, Via3, Via1, Metal3, Metal2, Via2 (9 layers differ, all of them metal or via)
  ECO summary: PASS

No cell was added, removed, resized or moved. Every mode's worst slack is
within 2 ps of the base's in the stage's own timing. Metal5 changed in 4
shapes (17.4 um2).

Own checks
----------

``mo-checks mo-gds-compare-fault`` with the same files (the stage's checks,
each after its planted fault) passed: scan chains (longest 746 flops, spread 5.4%) and
their flush, the four-state reset check, BIST of the 24 SRAMs on the
netlist, the clock checks at the slow and fast corners, the gated clock
check at the typical corner (``u_ring.clockgate$_1`` 90.9 ps), flat timing
in four modes at both corners, and the 14 hand-off views. The slow-corner
gated clock check printed the same 5 nets over 150 ps as the spared top's
(not judged). The stricter antenna deck, run on the ECO's GDS as ``make
antenna`` runs it, found no marker (1,085 s). The
ECO's port timing against the spared top's slow Liberty view changes by
225 ps on ``ring_in_data``, 52 ps on ``ring_clk``, 24 ps on ``ring_rst_n``
and at most 6 ps elsewhere.

Sign-off
--------

``signoff run signoff/acq_top_mo.toml -j 4 --record`` on ``f98576e``
passed lock, design, size, structure, grid, antenna, crossings (12 of 12,
with the new spare named), frozen (no cell of the spared top changed),
placement and routing, and failed equivalence::

  FAIL  equiv        5 of 6 items passed, 2868 s
          fail registers: 2960 of 3058 registers' next states differ from the synthesised netlist: u_bcast.code_delay1[0], ...

Nearly every register on a scan chain is listed, none of ``u_test``.
The netlist differs from the spared top's in 19 instances, the ECO's own
changes, and the spared top passes the same item against its own
synthesized netlist. Our equivalence check (the one that ``make
sp-checks`` runs, with the ECO sources and the spared top's synthesis
hints) was inconclusive on the ECO netlist::

  acq_top: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

On a copy in which only the two used spare flops were renamed to the
registers that they stand for (``u_ring.u_cdc.ring_idle$_DFFE_PN0P_``,
``u_ring.u_cdc.snap_idle$_DFFE_PP_``) it proved the netlist equal to the
ECO sources in 7 seconds::

  acq_top: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

So the function of the ECO netlist matches its sources, and the pairing of
registers by name is the likely cause of both results. Release 1.4's ECO
kept the spare names and passed the same item (run 033). We did not find
out what differs here, and did not rename the spares in the layout, which
would need the frozen check's agreement. The item stays failed and the
stage stays outside the build.

The run ended in 2 hours 20 minutes with ``SIGNOFF FAIL acq_top-mo (not
signed off): 26 passed; failed: equiv, rtl, drc, lvs, levels, goals``.
Slack in every mode and corner, clocks, electrical rules, power, drop,
routing, antenna, the four planted faults and the gate-level simulation of
all twelve bench runs on both netlists from four starts passed, and the
mutants read 93.3% and 75.0% by the design's own bench. The failures:

- ``rtl`` fails as ``equiv`` does: 2,859 of 2,953 registers and 10 inputs
  of one sample buffer SRAM reported as differing from the RTL.
- ``drc``: one of the deck's runs was killed (``klayout exited with -9``)
  while the machine ran a CI clone and other checks beside it, so the DRC
  was not judged.
- ``lvs`` and ``levels``: no run of the spared partition's own had judged
  its GDS. The GDS rule of the flow goes by file dates, and a ``make`` at
  the start of this session wrote every level's GDS again from unchanged
  DEF files (the same shapes, new bytes), after the partition's recorded
  sign-off.
- ``goals``: the configuration's windows for the ECO's slack are release
  1.4's base figures plus or minus 20 ps. The mended base is faster
  (+0.414 ns in func and bist), so the ECO's +0.414 ns lies above the
  window's top of +0.403 ns, as do shift and capture. The windows must be
  set from the mended spared top's record.

``--record`` wrote the run's figures into ``runs/signoff.csv``. We put
back release 1.4's record there, because the run was not signed off.
