018 Report set as an ECO on the routed top
==========================================

Release 1.1 puts the dwell's settings set into bits [31:28] of every entry
word. The RTL change (``eco/rtl.patch``) adds two 4-bit registers in the
top's ``clk`` domain, ``u_seq.read_set`` and ``u_peak.report_set``, and
changes the next state of ``u_peak.rpt_data[31:28]``. We made it as a
functional ECO on release 1.0's routed top, ``build/acq_top/final.odb``, with
``make eco`` (stages in ``eco/stage.mk``):

- The patched top is synthesized with 1.0's script and settings, the
  partition a black box (12,316 cells against 1.0's 11,997).
- ``scripts/eco_cone.py`` finds the changed registers by random simulation of
  both netlists from shared cut points (ports, register and macro outputs by
  name). It copies their fan-in cones and reuses every start net whose
  function and support equal those of a new-cone net, within the fanout
  limit of 8. The gates whose outputs are then unread are swept.
- ``flow/eco_patch.tcl`` applies the patch to the start without its fill and
  places the new cells with every start cell locked. It connects clock,
  reset and scan enable, and puts the new flops on the top's chain.
- ``flow/eco_route.tcl`` routes the changed nets again (global route of the
  touched nets, then detailed route and the antenna check).
  ``flow/eco_finish.tcl`` places fill, writes the final views and extracts.

Every step keeps its database (``eco_patch.odb``, ``eco_place.odb``,
``eco_grt.odb``, ``eco_route.odb``, then ``final.*``). The layout steps take
about 10 s in all.

First round: a false match
--------------------------

The first round routed clean but missed setup by 4.5 ns at the flow's global
route estimate, on all four bits of the pending set::

  Startpoint: ring_in_valid (input port clocked by ring_clk)
  Endpoint: u_seq.read_set[3]$_DFFE_PN0P_
     5    0.031    0.197    0.277   11.660 v u_ring._3461_/Y (sg13g2_inv_1)
     1    0.017    0.303    0.319   11.979 ^ eco_u_seq._0524_/Y (sg13g2_a22oi_1)
                                    -4.500   slack (VIOLATED)

The load enable of ``read_set`` (the end of a dwell's last block) is a wide
AND of sequencer state. Under patterns of even odds it reads 0 in all 512
bits, and so did a net in the register ring, which the script took as its
equal. The patterns now come in chunks of 64 with each input biased towards
0 or 1 (1/32 to 31/32), and two nets match only if their supports are also
equal. The enable is now copied from the sequencer's own nets (two gates).
Changed registers are still found from the values alone, because the new
netlist holds redundant inputs in some unchanged cones (the entry flags of
the sorter read 89 cut points against 3).

The same round had three fanout violations on reused nets
(``u_peak._06908_/Y`` at 10, ``u_peak._06909_/Y`` and ``rebuffer2343/X`` at
9). A start net that would pass 8 loads is now dropped from the candidates
and the cones are copied again.

Clock, reset and scan enable
----------------------------

Of the 318 leaves of the top's ``clk`` tree, 316 drive 8 flops and two drive
7, none of them within 60 um of a new flop. As the plan allows, one new leaf
buffer (``eco_clkbuf_leaf``, ``sg13g2_buf_4`` like the other leaves) hangs
on branch ``clknet_6_28__f__0836_``, which drove 7 leaf buffers, and clocks
all eight new flops. Reset and scan enable take the nearest nets of their
trees with room (at most 8 sinks after the change).

The pending set joins chain 30 between ``u_peak.dwells[9]`` and
``u_peak.dwells[8]``, the report set between ``u_peak.entry_cell[25]`` and
``u_peak.entry_cell[24]``. Neither sender is a synchronizer's first stage.
The chain check on the final DEF (``scripts/check_scan.tcl``)::

  PASS     scan-acq_top-balance         whole engine: 32 chains of 708 to 749 flops, spread 5.8% of the shortest, limit 10%
  PASS     scan-acq_top-synchronizers   7 first stages on chains
  PASS     scan-acq_top-enable          2971 chain flops and 4 partitions on _0622_, 0 not

Result
------

No hold or timing repair was needed. The new endpoints keep at least 1.79 ns
of setup and 0.17 ns of hold slack at both corners in the flow's own timing.
Sign-off's figures of 1.0's top (``signoff run signoff/acq_top.toml --only slack``
on the layout that ``make final`` builds, equal to run 015's) and of this ECO level
(``signoff run signoff/acq_top_eco.toml --only frozen,placement,routing,antenna,slack,electrical,clocks,constrained,equiv,structure,crossings,goals``):

=========================== ============= ============= ============= =============
Mode                        setup, slow   setup, fast   hold, slow    hold, fast
=========================== ============= ============= ============= =============
func, 1.0                   +0.360        +2.826        +0.321        +0.069
func, ECO                   +0.358        +2.873        +0.321        +0.069
shift, 1.0                  +1.182        +5.431        +0.321        +0.105
shift, ECO                  +1.177        +5.429        +0.321        +0.105
capture, 1.0                +1.182        +5.431        +0.321        +0.105
capture, ECO                +1.177        +5.429        +0.321        +0.105
bist, 1.0                   +0.360        +2.826        +0.321        +0.069
bist, ECO                   +0.358        +2.873        +0.321        +0.069
=========================== ============= ============= ============= =============

The worst paths are 1.0's own and lie outside the change.

=========================== ==========================================
Figure                      ECO level
=========================== ==========================================
cells added                 74: 8 flops, 65 gates, 1 leaf buffer
cells removed               29 (dead cone of ``rpt_data[31:28]``)
cells resized, moved        0, 0
nets rerouted               247 (168 touched by the stage)
router and antenna faults   0, 0
cell area                   295,638 um2 (1.0: 294,820)
=========================== ==========================================

Sign-off lines of the same run::

  PASS  frozen       7 of 7 items passed, 38 s
        note: placement: frozen.except allows 29 changes
        note: clock_tree: frozen.except allows 9 changes
  PASS  equiv        6 of 6 items passed, 50 s
  PASS  slack        96 of 96 items passed, 36 s
  PASS  electrical   37 of 37 items passed, 35 s
  PASS  clocks       41 of 41 items passed, 65 s
  PASS  routing      6 of 6 items passed, 76 s

The ``--early`` run on the final DEF passed ``lock``, ``sdc``,
``constrained`` and ``exceptions`` (SIGNOFF PARTIAL). The equivalence
checker also proved the final netlist equal to the patched RTL, with the
scan enable held low and the partition a black box.

The changed area with the new cells and the new nets highlighted
(``make eco-picture``). The pending set lies at the left, the new leaf buffer
in the gap of the band, and the report set and the entry word cones at the
right.

.. image:: ../doc/images/acq_top_eco_area.png

Not done or not checked
-----------------------

- ``goals`` could not be judged whole in this run, because
  ``bench_block_cycles`` comes from the bench, which ``--only`` left out.
  The eight slack goals and the two cell goals passed.
- ``signoff run signoff/acq_top_eco.toml --only drc,lvs`` could not judge
  the level here, because the build folder then held no passed run of the
  partition. LVS stopped at ``inside/acq_part`` ("nothing shows that this
  macro is clean"), and DRC checked inside the four partition copies with
  the kit's extra rules, which took 88 minutes and gave 12,288
  ``metal1_pin_Offgrid`` markers (rule 3.1, 5 nm grid), all inside partition
  copies and possibly capped by the listing. The whole runs of run 019 come
  after the partition's own passing run, as 1.0's did, and judge the
  partition as a signed-off block. Why the partition's pins read off grid
  inside the top and not in its own run was not looked into.
- The bench, gate-level runs, coverage, mutants, power, drop and the whole
  sign-off of the ECO level were not run here, but in run 019.
- The new leaf lies about 35 um from its branch driver, and its flops up to
  216 um from it. Their clock arrives at 1.911 to 1.912 ns at the slow
  corner (0.843 to 0.844 ns fast), where the flops of ``u_seq`` and
  ``u_peak`` average 1.863 ns. The latest arrival of the domain moves from
  1.905 to 1.912 ns. Sign-off's clock check passed, and so did our own clock check on
  the ECO layout (``make eco-clocks``, run 019).
