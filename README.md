# Kangtega-ACQ

Kangtega-ACQ is a differentially coherent GNSS acquisition engine in IHP
SG13G2 at 125 MHz. It searches one satellite at a time in recorded 1 ms blocks
of 2,046 complex 4-bit samples, correlates each block against 8 Doppler bins by
256 half-chip code phases, accumulates the differential product of coherent
sums over a dwell of 2 to 1,024 blocks, and reports the eight largest cells.
The top level `acq_top` holds four copies of the hardened partition `acq_part`
(two bins each, with a 128-tap partial matched filter), a ping-pong sample
buffer, the C/A code generator, the peak sorter, a register ring node, an
IEEE 1149.1 style test access port, staggered-clock scan and memory BIST of
all 24 SRAMs.

![Routed top level: four partitions around the central band, sample buffer SRAMs at its west end, the core ring's TopMetal1 bars at the west and east edges, keep-out at the north-east corner](doc/images/acq_top.png)

The pictures of the routed top (above) and partition (`doc/images/acq_part.png`)
come from `make pictures` on the layouts of release 1.0, which release 1.1
changes only in the area of the ECO picture below. `make grade-pictures`
draws the grade's routed levels (`doc/images/acq_top_133.png`,
`doc/images/acq_part_133.png`), `make lp-pictures` the gated levels
(`doc/images/acq_top_lp.png`, `doc/images/acq_part_lp.png`), and
`make sp-pictures` the spared levels of release 1.4
(`doc/images/acq_top_sp.png`, `doc/images/acq_part_sp.png`).

**Release 1.4** is commit `5a63401` (with the make ordering fix `ee3da5c`):
spare cells and revision cells in the gated engine's base layers, and a
first metal-only ECO on them that adds STATUS.IDLE and sets the revision to
2. The base levels `acq_part_sp` and `acq_top_sp` are release 1.3's gated
levels built again with spare groups and with the eight revision bits on
tie cells of their own; the ECO level `acq_top_mo` is made on the routed
base top in metal alone. From a clean checkout of it,
`make -j2 signoff SIGNOFF_FLAGS=--release` built all ten levels and gave,
under the release bars with the lock compared, SIGNOFF PASS at `acq_part`
(30 checks), `acq_top` (31), `acq_top-eco` (33), `acq_part-133` (30),
`acq_top-133` (31), `acq_part-lp` (30), `acq_top-lp` (31), `acq_part-sp`
(30), `acq_top-sp` (31) and `acq_top-mo` (33), in 88.9 minutes (run 035).
Three own checks that `-j2` started before their inputs passed after the
ordering fix; every other own check and the views of all five releases
passed in the run.

Sign-off excerpt of the release run (run 035, `--release`):

```
SIGNOFF PASS acq_part-sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS acq_top-sp: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS acq_top-mo: 33 passed; not applicable: rebuilt
```

![Routed top of release 1.4's base](doc/images/acq_top_sp.png)

What release 1.4 adds:

- The revision patch `sp/rtl.patch` on a copy of release 1.3's gated
  sources (`make sp-src`): `acq_revision_bit`, a kept `sg13g2_tiehi` and
  `sg13g2_tielo` pair for each of IDCODE[31:28] and ID[3:0], set by
  `acq_pkg::REVISION` (specification, section "Release 1.4: spare cells and
  revision 2").
- Levels `acq_part_sp` and `acq_top_sp` (`sp/sp.mk`, `make sp`) with
  release 1.3's constraints, gating and recovery, settings in
  `flow/acq_part_sp` and `flow/acq_top_sp`, and configurations
  `signoff/acq_part_sp.toml` and `signoff/acq_top_sp.toml`. The floorplan
  stage (`flow/spares.tcl`) places spare groups of 20 cells (301.2 um2) on
  a grid, fixed and dont_touch, and sizes the outline with them: 29 groups
  in the partition (180 x 186 um) and 25 at the top (180 x 180 um), clear of
  halos, channels, the keep-out and the pin strips; their places are in
  `doc/spares/`. The place stage sets each revision pair down side by side
  and fixes it. The scan stitch and our chain and clock checks leave the
  unused spare flops out (design review I5). The top's recovery stops at
  0.2 ns of setup slack on sign-off's maximum extraction.
- The ECO sources `mo/rtl.patch`, `mo/model.patch`, `mo/bench.patch` (IDLE
  at every STATUS read, revision 2) and `mo/tb/` (nine IDLE cases with a
  bound checker, review I1), and the ECO stage (`mo/stage.mk`, `make mo`,
  run 032): the patched top synthesized onto the spare groups' cell kinds,
  the difference mapped onto seven spares of one group, the revision nets
  moved, the touched nets routed again under Metal5, with no cell added,
  removed, moved or resized (I2 to I4). A hierarchical GDS comparison
  (`scripts/gds_compare.py`) names the eight masks that changed.
- Checkers bound in the spared levels' configurations that catch three of
  release 1.3's gating survivors (`sp/tb/`), power in a fourth window that
  holds a block's read-out (run 034), own checks of the spared and ECO
  levels (`make sp-checks`, `make mo-checks`), their views, CI lanes, design
  review rows I1 to I5 and the integration note's section "Release 1.4".

Release 1.4's targets on the base levels (runs 030, 031 and 034; release
1.3's figure in brackets):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Spare groups | on a grid, at most 200 um between neighbours, standard-cell area only | partition 29 (nearest neighbour at most 180.5 um), top 25 (181.4 um); none in a halo, channel, keep-out or pin strip | `make sp-spares`, 030 |
| Revision cells | 8 pairs side by side, fixed, one net each | 8 of 8 | `make sp-spares`, 030 |
| Outline (die area goals) | at most release 1.0's | partition 1.2444 mm2 (1.2332), top 6.6552 mm2 (6.6033) | sign-off goals, 031 |
| Partition utilization | 62.0% at the floorplan, spares counted | 61.95% (61.72%) | `make sp-floorplan`, 030 |
| Setup, every mode and corner | 8 ns, slack >= 0 | partition +0.214 ns (+0.187), top +0.383 ns (+0.103) | sign-off slack, 031 |
| Hold, every mode and corner | slack >= 0 | partition +0.127 ns (+0.116), top +0.056 ns (+0.068) | sign-off slack, 031 |
| Recovery at the top | stops at 0.2 ns of setup slack on sign-off's maximum extraction | +0.423 to +0.341 ns (1.3: +0.797 to +0.076) | recovery report, 030 |
| Power in sign-off's window | at most release 1.1's (131.3 mW) | engine 100.7 mW (102.2), partition 22.98 mW (23.35) | sign-off power, 031 |
| Energy of a whole block | at least 15% below release 1.1's (11,805 nJ) | 9,104 nJ (9,217), 22.9% below | `make power-sp`, 034 |
| Idle power | at most 10% of release 1.1's (89.67 mW) | 3.23 mW (3.25), 3.6% | `make power-sp`, 034 |
| Block with its read-out | none | 10,615 nJ (10,756; 1.1: 13,783) | `make power-sp`, 034 |
| Insertion delay and skew, gated sinks included | 5.1 ns, 0.6 ns | at most 2.467 ns; skew `clk_top` 0.199, partitions 0.130, `ring_clk` 0.062, `tck` 0.057 ns (slow) | `make sp-clocks`, 030 |
| Gated nets | at most 8 sinks, clock slew 150 ps | at most 8 sinks a net, worst slew 120.5 ps (typical) | `make sp-clocks`, sign-off clocks, 031 |
| Crossing registers, 512x64 captures | 0.1 ns, 0.15 ns | 0.068 ns (0.072), 0.029 ns (slow) | `make sp-clocks`, 030 |
| Hold buffers | under 2% of cell area | partition 1.40%, top 0.61%, engine 1.32% | `make sp-clocks`, 030 |
| Static drop at 1.25 times the shift load | 2% | VDD 0.706%, VSS 0.998% | `make sp-ir-shift`, 030 |
| Block interval | at most 10,000 cycles | 9,396 cycles | sign-off bench, 031 |
| Scan, reset, BIST, equivalence, flat timing | pass | 32 chains, flush, four-state reset, BIST of 24 SRAMs from idle and equivalence pass; flat timing passes in four modes at both corners | `make sp-checks`, 030 |
| Coverage and mutants | 90% lines and branches, 85% and 70% | partition 97.8% and 97.3%, top 97.2% and 94.6%; mutants with every bench: partition 96.7% and 100%, top 100% and 85.0% | sign-off, 031 |

The ECO level's own targets (run 032; sign-off in run 033):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells added, removed, moved or resized, fill included | none | none: the frozen base_layers item finds 0 changes | sign-off frozen, `make mo-report`, 032 |
| Spare cells used | at most 20 | 7, all in group 15 | `make mo-report`, 032 |
| Worst setup and hold of each mode | within 20 ps of the base top's | within 1 ps (flow), setup +0.3826 against +0.3827 ns and hold +0.0557 ns (sign-off slack) | `make mo-report`, sign-off goals, 033 |
| Changed masks | metal and via only | Via4, Metal4, Metal1, Via1, Via3, Metal3, Metal2, Via2 | `scripts/gds_compare.py`, 032 |
| Strict antenna deck | no marker | none | `make antenna-acq_top_mo`, 034 |
| IDLE faults | the bench fails on each | 4 of 4 (runs `bist`, `bist`, `workload`, `stall`) | sign-off faults, 033 |

**Release 1.3** is commit `a99d8ee`: clock gating and power recovery of
the 125 MHz engine. It is release 1.1's engine (1.0's partition RTL, the
top with the report set) at 8 ns, implemented again with enables on the
registers that hold for most of a block, clock gates from synthesis behind
them, idle gating of each partition's root gate and of an inner gate of the
top's engine units from a registered busy bit, and a power-recovery stage on
the routed layouts. Function at the ports, modes, clocks, constraints and
port budgets are release 1.1's. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` built all seven levels and gave,
under the release bars with the lock compared, `SIGNOFF PASS acq_part`
(30 checks), `SIGNOFF PASS acq_top` (31), `SIGNOFF PASS acq_top-eco` (33),
`SIGNOFF PASS acq_part-133` (30), `SIGNOFF PASS acq_top-133` (31),
`SIGNOFF PASS acq_part-lp` (30) and `SIGNOFF PASS acq_top-lp` (31), with
every own check of all four releases, the gated levels' power and their
hand-off views passing, in 88.8 minutes (run 029). Releases 1.0, 1.1 and
1.2 rebuild as released and match their record.

![Routed top of release 1.3](doc/images/acq_top_lp.png)

What release 1.3 adds:

- The RTL patch `lp/rtl.patch` on a copy of release 1.1's patched sources
  (`make lp-src`), with the specification's section "Release 1.3: clock
  gating": enables by stage, the busy bit in `u_seq`, the hold counter in
  `u_test` that keeps the gates open through reset and 16 cycles after it
  and from a BIST's start until 16 cycles after its end (design review H1),
  the gate `u_gate_eng` for the broadcast, code generator, sorter, sample
  buffer's read pipeline and top BIST (H4), and four assertions of the
  gating.
- Levels `acq_part_lp` and `acq_top_lp` (`lp/lp.mk`, `make lp`) with
  release 1.1's constraints in every mode, settings in `flow/acq_part_lp`
  and `flow/acq_top_lp`, and configurations `signoff/acq_part_lp.toml` and
  `signoff/acq_top_lp.toml`. Synthesis gates enables of eleven bits or more
  with `sg13g2_slgcp_1`, the floorplan stage joins the gates of one enable,
  the scan stage puts their test pins on the scan enable, and the clock
  tree stage buffers any gated net over eight sinks (H3). The outline is
  derived again at 62%: partition 1,105.92 x 1,115.10 um, top 2,502.72 x
  2,638.44 um. The recovery stage (`flow/recover.tcl`) downsizes cells on
  sign-off's maximum extraction down to 0.05 ns of setup slack, with hold
  on the minimum one (H2).
- A gating testbench beside the locked one (`lp/tb/`, eight runs from idle)
  with a checker bound to the gated clocks, run by both configurations.
- Our own power script (`make power-baseline`, `make power-lp`; run 024)
  by unit and kind in sign-off's window, over a whole block and in idle,
  calibrated on sign-off's window.
- Own checks of the gated levels (`make lp-checks`, with a report of every
  gated clock net), their hand-off views (`make lp-views`, part of
  `make views`), CI lanes, the stricter antenna deck on the ECO's, the
  grade's and the gated levels' GDS (run 027), and the integration note's
  section "Release 1.3".

Release 1.3's targets, on the gated levels (run 028; release 1.1's figure in
brackets):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Energy of a whole block | at least 15% below release 1.1's | 9,217 nJ (11,805 nJ), 21.9% below | `make power-lp`, 028 |
| Idle power | at most 10% of release 1.1's | 3.25 mW (89.67 mW), 3.6% | `make power-lp`, 028 |
| Power in sign-off's workload window | at most release 1.1's | engine 102.2 mW (131.3 mW), partition 23.35 mW (27.43 mW) | sign-off power, 028 |
| Setup, every mode and corner | 8 ns, slack >= 0 | partition +0.187 ns, top +0.103 ns | sign-off slack, 028 |
| Hold, every mode and corner | slack >= 0 | partition +0.116 ns, top +0.068 ns | sign-off slack, 028 |
| Flat timing across the hierarchy | slack >= 0 in every mode | passes in all four modes at both corners | `make lp-flat-timing`, 028 |
| Block interval | at most 10,000 cycles | 9,396 cycles (9,396) | sign-off bench, 028 |
| Outline (die area goals) | at most release 1.0's | partition 1.2332 mm2 (1.0: 1.2359), top 6.6033 mm2 (1.0: 6.6163) | sign-off goals, 028 |
| Partition utilization | 62.0% at the floorplan | 61.72% | `make lp-floorplan`, 028 |
| Insertion delay and skew per domain, gated sinks included | 5.1 ns, 0.6 ns | at most 2.290 ns; skew `clk_top` 0.197, partitions 0.134, `ring_clk` 0.020, `tck` 0.044 ns (slow) | `make lp-clocks`, 028 |
| Gated nets | at most 8 sinks, clock slew 150 ps | 128 gates in the engine, at most 8 sinks a net, worst slew 104.2 ps (typical) | `make lp-clocks`, sign-off clocks, 028 |
| Crossing registers, 512x64 captures | 0.1 ns, 0.15 ns | 0.072 ns, 0.038 ns (slow) | `make lp-clocks`, 028 |
| Hold buffers | under 2% of cell area | partition 1.31%, top 0.41%, engine 1.21% | `make lp-clocks`, 028 |
| Scan chains | at most 1,000 flops, within 10% | 32 chains, flush passes with the gates in place | `make lp-scan lp-scan-sim`, 028 |
| Static drop | 2% at 1.25 times the load | 0.74% (functional, both levels), VDD 0.824% and VSS 0.771% (shift) | sign-off ir, `make lp-ir-shift`, 028 |
| Coverage and mutants | 90% lines and branches, 85% and 70% | coverage: partition 97.8% and 97.3%, top 97.2% and 94.5%; mutants by the bench proper, which a release counts: partition 86.7% and 90.0%, top 93.3% and 75.0%; with the gating and checker benches: partition 96.7% and 100%, top 100% and 85.0% | sign-off, 028 and 029 |
| Netlist BIST, reset, equivalence | pass | BIST of 24 SRAMs from idle, four-state reset and equivalence with the synthesis hints pass at both levels | `make lp-checks`, 028 |

Sign-off excerpt of the gated levels (run 028, recording runs; run 029
with `--release` gave the same figures):

```
PASS  slack        84 of 84 items passed, 172 s
PASS  power        3 of 3 items passed, 519 s
PASS  mutants      2 of 2 items passed, 664 s
SIGNOFF PASS acq_part-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
PASS  slack        96 of 96 items passed, 269 s
PASS  clocks       41 of 41 items passed, 331 s
PASS  mutants      2 of 2 items passed, 697 s
SIGNOFF PASS acq_top-lp: 30 passed; not applicable: frozen, rebuilt, faults, record
```

**Release 1.2** is commit `ade2da9`: a 133 MHz speed grade of the engine.
It is release 1.1's engine (1.0's partition RTL, the top with the report
set) implemented again from its RTL with `clk` at 7.5 ns in `func` and
`bist`; in `shift` and `capture` the tester keeps `clk` at 8 ns. From a
clean checkout of it, `make signoff SIGNOFF_FLAGS=--release` built all five
levels and gave, under the release bars with the lock compared,
`SIGNOFF PASS acq_part` (30 checks), `SIGNOFF PASS acq_top` (31),
`SIGNOFF PASS acq_top-eco` (33), `SIGNOFF PASS acq_part-133` (30) and
`SIGNOFF PASS acq_top-133` (31, levels included), with every own check of
all three releases and their hand-off views passing, in 53.5 minutes
(run 023). Releases 1.0 and 1.1 rebuild as released and match their record.

![Routed top of the 133 MHz grade](doc/images/acq_top_133.png)

What release 1.2 adds:

- Levels `acq_part_133` and `acq_top_133` (`grade/grade.mk`, `make grade`),
  built in their own folders by the flow's scripts with the grade's
  constraints (`constraints/acq_part_133`, `constraints/acq_top_133`; shift
  and capture read release 1.0's files) and settings (`flow/acq_part_133`,
  `flow/acq_top_133`). Sign-off configurations `signoff/acq_part_133.toml`
  and `signoff/acq_top_133.toml` include the locked limits of the grade.
- The outline derived again from the synthesis at 7.5 ns at 62% (design
  review G3): partition 1,110.24 x 1,118.88 um, top 2,511.36 x 2,646.00 um.
- Closure at the causes of run 016's paths (runs 020 and 021): the 512x64's
  clock scheduled 0.28 ns ahead of its 128 capture registers on a buffer of
  its own off an upper branch (G1; the wrapper change was not needed),
  synthesis at the grade's period for the metric sum, data nets held to
  0.6 ns of slew, which buffers the bank select's wire across the bank
  channel (G2) and the bank reads' wires, setup repaired to 0.2 ns in the
  partition and hold to 0.15 ns at both levels, and every scan input of the
  partition with its buffer at the
  pin (the partition's view gives `scan_in[0]` 4.3 fF against 102 fF). The
  plan's fences for the bank BIST captures were tried and rejected at
  placement (run 020f).
- Own checks of the grade (`make grade-checks`), the grade's hand-off views
  (`make grade-views`, part of `make views`), CI steps for the grade, and
  the integration note's section on the grade.

Release 1.2's targets, on the grade's levels (runs 022 and 023; release
1.0's figure in brackets where it differs):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup, every mode and corner | 7.5 ns in func and bist, 8 ns (top) and 40 ns (domains) in shift and capture, slack >= 0 | partition +0.138 ns, top +0.349 ns (+0.331, +0.360 at 8 ns) | sign-off slack, 023 |
| Hold, every mode and corner | slack >= 0 | partition +0.113 ns, top +0.122 ns | sign-off slack, 023 |
| Flat timing across the hierarchy | slack >= 0 in every mode | setup +0.144 ns (func, bist) and +1.787 ns (shift, capture) at slow; hold +0.096 ns and +0.131 ns at fast | `make grade-checks`, 023 |
| Block interval | at most 10,000 cycles | 9,395 cycles, 70.46 us a block (1.0: 9,396 cycles, 75.17 us) | sign-off bench, 023 |
| Outline (die area goals) | partition 1.223 to 1.249 mm2, top 6.550 to 6.682 mm2 | partition 1.2422 mm2, top 6.6451 mm2 | sign-off goals, 023 |
| Partition utilization | 62.0% at the floorplan | 61.79% | `make grade-floorplan`, 023 |
| 512x64 clock offset (G1) | 0.30 +- 0.08 ns ahead of its captures (slow), ahead by at most 0.38 ns (fast) | 0.283 ns (slow), 0.121 ns (fast), partition and all four copies | `make grade-clocks`, 023 |
| Insertion delay and skew per domain, the 512x64's pin included | 5.1 ns, 0.6 ns | at most 2.072 ns; skew 0.357 ns in each partition domain (offset included), `clk_top` 0.061, `ring_clk` 0.020, `tck` 0.020 ns (slow) | `make grade-clocks`, 023 |
| Hold buffers | under 2% of cell area | partition 0.91%, top 0.45%, engine 0.86% | `make grade-clocks`, 023 |
| Scan chains | at most 1,000 flops, within 10% | 32 chains of 708 to 743 flops, 4.9% apart; flush passes | `make grade-scan grade-scan-sim`, 023 |
| Static drop, functional load at 7.5 ns | 0.8% a level | partition 0.085%, top 0.594% | sign-off ir, 023 |
| Static drop at 1.25 times the shift load | 2% (1.0% a level) | VDD 0.744%, VSS 1.229% | `make grade-ir-shift`, 023 |
| Power in the workload window | none | partition 29.4 mW (27.4), engine 139.9 mW (131.2) | sign-off power, 023 |
| Coverage and mutants | 90% lines and branches, 85% and 70% | partition 97.8%, 96.9%, 86.7%, 80.0%; top 97.1%, 94.0%, 100%, 90.0% | sign-off, 023 |
| Netlist BIST, reset, equivalence | pass | BIST of 24 SRAMs at 7.5 ns, four-state reset and equivalence pass at both levels | `make grade-checks`, 023 |

Sign-off excerpt of the grade (run 023, commit `ade2da9`, with `--release`):

```
PASS  slack        84 of 84 items passed, 102 s
PASS  drc          3 of 3 items passed, 404 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS acq_part-133: 30 passed; not applicable: frozen, rebuilt, levels, faults
PASS  slack        96 of 96 items passed, 66 s
PASS  levels       1 of 1 items passed, 0 s
PASS  goals        3 of 3 items passed, 0 s
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS acq_top-133: 31 passed; not applicable: frozen, rebuilt, faults
```

**Release 1.1** is commit `85a91af`. Each report's entry words carry the
settings set (SET) of the dwell in bits [31:28], so that a host that commits
new settings while dwells run can match every report to its settings. The
change is a functional ECO on release 1.0's routed top: the partition, the
pins, the outline, the supply taps and the keep-out are 1.0's, 74 cells were
added and 29 removed, and no other cell moved. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0's two levels and
the ECO level and gave `SIGNOFF PASS acq_part` (30 checks),
`SIGNOFF PASS acq_top` (31 checks) and `SIGNOFF PASS acq_top-eco` (33
checks, its faults and ECO goals included) under the release bars, with
every own check and both releases' hand-off views passing, in 37 minutes
(run 019).

![Changed area of the ECO: new cells and rerouted nets highlighted, the pending set at the left, the new leaf buffer in the band's gap, the report set and entry word cones at the right](doc/images/acq_top_eco_area.png)

What release 1.1 changes, against 1.0:

- RTL, model and bench: patches in `eco/` that `make eco-src` applies to a
  copy in the build folder. Release 1.0's sources, constraints, flow and tool
  scripts are unchanged, and `make final` still builds its layouts.
- Layout: `make eco` synthesizes the patched top, copies the changed
  registers' cones into 1.0's routed top, sweeps the dead gates, places the
  new cells with every start cell locked, puts the eight new scan flops on
  a chain of the top's clock and routes the changed nets (run 018).
- Views: `make views` also builds the 1.1 views of the top in
  `build/acq_top_eco/handoff/`. Its LEF abstract equals 1.0's, and the port
  timing changes are given in the integration note, section "Release 1.1".

**Release 1.0** is commit `1863366`, and its layouts stay buildable. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both levels to GDS and gave
`SIGNOFF PASS acq_part` (30 checks) and `SIGNOFF PASS acq_top` (31 checks)
under the release bars, in every mode (`func`, `shift`, `capture`, `bist`),
with the locked limits compared, the figures equal to the record, and
nothing on the pending list. Every own check and the hand-off views passed
in the same run, in 16.6 minutes. The figures were recorded by
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `adb366f`,
which differs from the release only in a Makefile comment (run 015).

## Targets and measured results

Sign-off figures are recorded in `runs/signoff.csv`; own checks are the
`make` targets named, run by `make signoff` on the same layouts. The SRAMs
use the kit's models, so figures that rest on their timing or power are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup, every mode and corner | 8 ns, slack >= 0 | partition +0.331 ns, top +0.360 ns | sign-off slack, 015 |
| Hold, every mode and corner | slack >= 0 | partition +0.099 ns, top +0.069 ns | sign-off slack, 015 |
| Flat timing across the hierarchy | slack >= 0 in every mode | worst setup +0.315 ns (shift and capture, slow), worst hold +0.103 ns (func and bist, fast) | `make flat-timing`, 015 |
| Block interval | at most 10,000 cycles | 9,396 cycles (`FIGURE block_cycles`, bench run `workload`) | sign-off bench, 015 |
| Partition utilization (cells over core less macros and halos) | 62.0% at the floorplan, within whole rows and sites | 61.9% at the floorplan (synthesized cells with scan flops), 64.7% placed, 66.7% routed | `make check-floorplan`, 015 |
| Outline (die area goals) | partition 1.223 to 1.249 mm2, top 6.550 to 6.682 mm2 | partition 1,108.3 x 1,115.1 um (1.236 mm2), top 2,507.5 x 2,638.4 um (6.616 mm2, aspect 0.95) | sign-off goals, 015 |
| Channels between partitions | at most 40 um | 20 um | `make check-floorplan`, 015 |
| North-east keep-out 150 x 150 um | no cells or signal wires | none | `make check-floorplan`, 015 |
| Scan chains | at most 1,000 flops, balanced within 10% | 32 chains of 708 to 741 flops, 4.7% apart | `make check-scan`, 015 |
| Insertion delay and skew per domain | 5.1 ns, 0.6 ns | at most 2.045 ns and 0.147 ns (slow corner) | `make check-clocks`, 015 |
| Crossing and pin registers | within 0.1 ns of one arrival | within 0.040 ns (slow), 0.025 ns (fast) | `make check-clocks`, 015 |
| 512x64 and its capture flops | within 0.15 ns | 0.073 ns (slow), 0.036 ns (fast) | `make check-clocks`, 015 |
| Clock slew | 150 ps | partition 86 ps, top 60 ps | sign-off clocks, 015 |
| Hold buffers | under 2% of cell area | partition 0.74%, top 0.23%, engine 0.68% | `make check-clocks`, 015 |
| Router violations, DRC, LVS | none | none at either level | sign-off, 015 |
| Static IR drop, functional load | 0.8% a level | partition 0.09%, top 0.57% | sign-off ir, 015 |
| Static IR drop at 1.25 times the shift load | 2% (1.0% a level) | partition 0.200%, top 0.601%, sum 0.801% (VDD) | `make ir-shift`, 015 |
| Power in the workload window | none | partition 27.4 mW, top 131.2 mW | sign-off power, 015 |
| Coverage | 90% lines and branches | partition 97.8% and 96.9%, top 97.0% and 94.0% | sign-off coverage, 015 |
| Mutants | 85% of all, 70% of control | by the bench proper, which a release counts: partition 86.7% and 80.0%, top 90.0% and 80.0%; with the pin checkers: partition 96.7% and 100%, top 96.7% and 90.0% | sign-off mutants, 015 and 017 |
| Synthesized size | at most 51,200 a partition and 24,000 top, twice the planned sizes | 25,625 a partition, 11,993 top | sign-off size, 015 |

Release 1.1's own targets, on the ECO level (`signoff/acq_top_eco.toml`,
which includes the top's locked limits unchanged) and its own checks:

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells added, hold and leaf buffers included | at most 150 | 74: 8 flops, 65 gates, 1 leaf buffer | sign-off goals and frozen, 019 |
| Start cells moved | none | none; 29 dead gates of the old `rpt_data[31:28]` cone removed, 0 resized, 247 nets rerouted | sign-off goals and frozen, 019 |
| Ports, pin shapes and order, outline, start placement, clock tree | unchanged but for the listed exceptions | unchanged; exceptions: the 8 new flops, 1 leaf buffer, the 29 removed gates | sign-off frozen, 019 |
| Worst setup slack of each mode (slow) | within 20 ps of 1.0's | func and bist +0.358 ns (1.0 +0.360), shift and capture +1.177 ns (1.0 +1.182) | sign-off goals, 019 |
| Worst hold slack of each mode (fast) | within 20 ps of 1.0's | func and bist +0.069 ns (1.0 +0.069), shift and capture +0.105 ns (1.0 +0.105) | sign-off goals, 019 |
| Partition GDS and views | 1.0's | partition cell in the 1.1 GDS equal to 1.0's on every layer, same views | `make eco-partition`, 019 |
| Scan chains with the new flops | at most 1,000 flops, within 10%, no new flop behind a synchronizer's first stage | 32 chains of 708 to 749 flops, 5.8% apart, new flops after `u_peak.dwells[9]` and `u_peak.entry_cell[25]` | `make eco-scan`, `make eco-scan-sim`, 019 |
| New clock sinks (E1) | no leaf over 8 sinks | no leaf within reach had room, so one new leaf buffer off a branch that drove 7 clocks the 8 new flops | sign-off electrical and clocks, `make eco-clocks`, 019 |
| Bench, coverage and mutants of the patched RTL | release bars | 12 runs pass, SET checked in every report; lines 97.1%, branches 94.0%; mutants by the bench proper 93.3% and 80.0% | sign-off bench, coverage, mutants, 019 |
| RTL copies that take the set at the wrong point | bench fails on each | 6 of 6 caught | sign-off faults, 019 |

Sign-off excerpts (run 015, commit `1863366`, with `--release`):

```
PASS  lock         2 of 2 items passed, 0 s
PASS  slack        84 of 84 items passed, 91 s
PASS  gatesim      24 of 24 items passed, 287 s
PASS  mutants      2 of 2 items passed, 326 s
PASS  goals        2 of 2 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

```
PASS  slack        96 of 96 items passed, 65 s
PASS  drc          3 of 3 items passed, 319 s
PASS  lvs          11 of 11 items passed, 324 s
PASS  mutants      2 of 2 items passed, 417 s
PASS  levels       1 of 1 items passed, 0 s
PASS  goals        3 of 3 items passed, 0 s
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
```

Sign-off excerpt of the ECO level (run 019, commit `85a91af`, with
`--release`):

```
PASS  frozen       7 of 7 items passed, 118 s
PASS  slack        96 of 96 items passed, 96 s
PASS  drc          3 of 3 items passed, 445 s
PASS  lvs          11 of 11 items passed, 425 s
PASS  mutants      2 of 2 items passed, 545 s
PASS  levels       1 of 1 items passed, 0 s
PASS  goals        21 of 21 items passed, 0 s
PASS  faults       6 of 6 items passed, 76 s
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS acq_top-eco: 33 passed; not applicable: rebuilt
```

## Status

- Closed: specification and interface, reference model and cases, full RTL
  of both levels (release 1.0's frozen at `8adc217`, the last change to
  `rtl/`), the self-checking bench (12 runs, and checkers at the SRAM and
  partition pins), constraints of all four modes at both levels, the flow
  from synthesis to GDS with scan stitched by location, clock trees, routing
  and GDS at both levels, the whole sign-off of both levels with the release
  bars, the own checks, the hand-off views (`make views`), the integration
  note (`doc/integration.rst`) and a record of the worst paths (run 016).
- Closed for release 1.1: the report's settings set as patches in `eco/`,
  the ECO stage on 1.0's routed top (run 018), the ECO level's configuration
  with its `[frozen]` table and goals, its whole sign-off with the release
  bars and faults, its own checks (`make eco-checks`), the 1.1 views, and
  the integration note's section on what 1.1 changes for the chip.
- Closed for release 1.2: the grade's levels, constraints and settings,
  closure at the causes of run 016's paths (runs 020 and 021), the
  recording runs of both grade levels (run 022), the grade's own checks and
  views, CI steps for the grade, the integration note's section on the
  grade, and the release run of all five levels (run 023).
- Closed for release 1.3: the power baseline of release 1.1 (run 024), the
  gating patch and its specification, the gating testbench, the gated
  levels with synthesis gates, recovery stage and settings (runs 025 and
  026), their recording runs, own checks and power in the three windows
  (run 028), their views, CI lanes, design review rows H1 to H5, the
  integration note's section "Release 1.3", the stricter antenna deck on
  the ECO's, the grade's and the gated GDS (run 027), the trace of the
  grade's 9,395 cycles (below), and the release run of all seven levels
  (run 029).
- Closed for release 1.4: the lock of the spared levels'
  limits, the revision patch and the specification and interface sections
  "Release 1.4", the spared levels with spare groups and revision pairs
  (run 030) and their recording runs (run 031), their own checks with the
  spare check, views and CI lanes, the checkers that catch three of release
  1.3's gating survivors, the IDLE patch, model, design bench patch, IDLE
  bench and fault copies, the ECO stage (run 032), the ECO level's
  configuration, own checks, views and CI lanes, power in four windows and
  the strict antenna deck on the three new GDS (run 034), design review
  rows I1 to I5 and the integration note's section "Release 1.4".
- Closed for release 1.4 as well: the ECO level's recording run, SIGNOFF
  PASS with its faults and goals (run 033).
- Closed for release 1.4 as well: the release run of all ten levels (run
  035), SIGNOFF PASS at each; the three own checks that it started too
  early under `-j2` passed in the same clone after the ordering fix.
- Open, and left as they are at the release:
  - Release 1.4, register reach: the plan expects every register within
    about 150 um of a spare group. Our spare check prints the figure without
    judging it: in the partition 206 of 4,958 registers lie farther, up to
    223 um (the pin registers in the north pin strip, where no group may
    stand, and the corner below the 512x64), and at the top 66 of 3,050, up
    to 191 um (the ring and TAP registers beside the south pin row).
  - Release 1.4, mutants by the design's own bench: in the spared
    partition's draw the bench proper catches 25 of 30 when the other benches
    run first (83.3%, under the release bar of 85%) and 26 of 30 (86.7%) when
    it runs alone, since one mutant is then set aside by rule; release
    1.3's recording run read the same. The five that it misses (an inverted
    address bit behind the first bank, a 512x64 write in test mode, a BIST
    element step, a write flag without reset, a bank's inject arm stuck at
    0) show at no port, because every access passes through the same fault,
    the corrupted words are rewritten before they are read, or the partition
    ORs five engines' fail bits. A stronger `bist` run (MBIST read every 110
    cycles against bounds from the interface, a dwell after a test cut by
    `trst_n`) was written and caught three hand-made faults that the locked
    bench misses, but none of the five, and was not taken into the release,
    whose locked bench passes unchanged.
  - Release 1.4, survivors: the lost resets of a BIST engine's `run_seen`
    and of `seg_diff_init` change nothing: each register's input holds the
    reset value through every reset and the first edge after it takes the
    branch that does not read the register. The checkers that catch
    `inject_armed` stuck at 0, the enable of `u_ctl.cell_a` stuck at 1 and
    `BUSY_HOLD` = 0 read registers inside the levels, so sign-off's mutant
    runs, which flatten the level, see them only where the level stands as
    written. The top's control draw keeps the lost resets of `seg_diff` and
    `seg_diff_init` and the `cell_a` enable.
  - Release 1.4, the ECO: the frozen check's figures `cells_added` and
    `cells_removed` read 1 and 5 on the ECO level although its start and
    final cell lists are equal instance by instance and its `base_layers`
    item finds 0 changes; the configuration judges the target by that item.
    The detailed router moved long new nets onto Metal5 despite Metal4
    guides, and temporary Metal5 blockages keep them down. The stage's
    fallbacks (a copied cone, a new reset or scan-enable leaf, jumper
    antenna repair) were not exercised on this change.
  - Release 1.4, the gated clock nets at the slow corner inside each
    partition's tree reach 182.6 ps seen from the top (release 1.3: 158.8
    ps); sign-off judges clock slew at the typical corner, where the worst
    gated net has 120.5 ps.
  - Release 1.4, IDLE inside the 16-cycle holds and in scan mode cannot be
    read through the ring, because of the crossing delay and because the
    ring is clocked from `clk_top` in scan mode; the IDLE bench's bound
    checker covers those cases, and is optional in the flattened mutant
    runs.
  - Four mutants of release 1.0's sign-off draws change nothing at any port,
    BIST result or macro pin (specification, section Mutants that no run
    catches). The partition's own configuration still lists eight
    survivors, because the checkers that catch seven of them run in the
    separate configuration `signoff/acq_part_checkers.toml` (run 017). In
    the ECO level's draw the bench proper leaves six survivors, the lost
    resets of `seg_diff` and `seg_diff_init` and four that the SRAM pin
    checkers catch (run 019).
  - A lost clear of either new set register on `rst_n` shows at no port,
    since each is loaded before it is read, so no bench run can catch it.
    The `commit` run meets the next dwell's start fetch by a fixed delay;
    the bench fails, rather than passing without the case, if that delay
    stops meeting the fetch.
  - The 12,288 `metal1_pin_Offgrid` markers of the ECO level's run at 02:50
    lie in the kit's own SRAM layouts, not in ours: every marker is a vertex
    of a Metal1 pin shape (GDS 8/2) in the kit's cell `RM_IHPSG13_1P_BLDRV`,
    1 nm off the 5 nm grid (for example the box 0.001, 3.9 to 0.601,
    4.5 um), 512 in each 256x32 and 1,024 in each 512x64, so 3,072 in each
    partition copy whatever its orientation. The kit's GDS alone fails the
    rule the same way. Sign-off treats the kit's SRAMs as black boxes, but
    that run had no passing partition run on the partition's current GDS (it
    had been rewritten minutes before), so the partition was checked flat,
    where its SRAM cell is renamed with a suffix that the black-box list
    misses. The partition origins in the top are all on a 20 nm grid, and
    moving them changes nothing; a run with the partition signed off first,
    as `make signoff` orders them, shows none. Nothing in our layout was
    changed for it. Unrelated, found on the way: the partitions of the east
    column stand 0.32 um off the 0.48 um site pitch (`partition_channel` is
    20 um), which no rule asks about.
  - 515 gcell edges of the partition's global route use part of the reserve
    that the flow's layer adjustments hold back, with none over its real
    capacity and a clean detailed route.
  - The flow and our own timing scripts read one nominal extraction;
    sign-off and the hand-off SPEF scale it for the RC corners.
  - The core ring has no north bar, and its east bars end below the
    keep-out; the drop figures are measured on it as built.
  - The margin gains named in run 016 were tried in the grade (runs 020
    and 021), not in releases 1.0 and 1.1, which stay as released. The
    grade's 512x64 has a scheduled clock in place of a shared subtree.
  - In the grade the domain skew with the 512x64's pin is 0.357 ns at the
    slow corner, against the limit of 0.6 ns. The offset rule at the fast
    corner (ahead by at most 0.38 ns) is our own reading of a window that
    the plan gives for the slow corner.
  - The grade's bench counts 9,395 cycles a block against 9,396 at 8 ns
    because of the phase of the bench's asynchronous `ring_clk`, not of the
    grade. The bench takes `block_cycles` as the longest interval between
    rises of `smp_ready`, in `clk` cycles, and only the first block of a
    dwell waits for a configuration copy across the ring crossing. Its round
    trip to `cfg_ack_clk` took 8 cycles at 7.5 ns (the first ring edge came
    7.1 ns after `cfg_req`) and 9 cycles at 8 ns (19.9 ns after, just past
    an edge). Every other part of the block has the same cycles at both
    periods. A sweep of 16 periods from 7.40 to 8.20 ns gave 9,394 to 9,396
    cycles, and by the same count a block can take up to 9,397 cycles at
    7.5 ns, within the limit of 10,000 (traced on copies of the sign-off
    benches; the 9,397 bound is derived, not measured).
  - The grade's top times `scan_in[30]` against `clk` where release 1.1
    times it against `ring_clk` (its chain starts on another register), and
    its pins stand up to 7.62 um from release 1.1's, so the chip takes the
    grade's views whole (integration note, section "Release 1.2").
  - The stricter antenna deck finds no marker on the ECO's, the grade's or
    the gated levels' GDS (run 027), with the worst ratios 198.9 (ECO top),
    196.6 and 199.9 (grade) just under 200. The deck runs outside CI and
    `make signoff` (`make antenna`, up to 16 minutes a level), and the gated
    levels' worst ratios were not measured.
  - In release 1.3's top configuration the gating bench judges the ports
    alone: sign-off's mutant runs read the top flattened, with the nets
    that the clock checker binds to renamed, so the checker runs only in the
    partition's configuration, on the top as written. A mutant of the top
    that only keeps a gated clock running longer is then caught only where
    a port or the partition's run shows it. The busy bit's 17-cycle hold
    can be set to 0 without any bench run failing. Survivors of the gated
    draws (run 028): in the top's, the lost resets of `seg_diff_init` (as in
    release 1.1) and of a BIST engine's `run_seen`, and the enable of
    `u_ctl.cell_a` stuck at 1, which only loads the register in more cycles;
    in the partition's, a BIST engine's `inject_armed` stuck at 0. No
    better test for them was written in this release.
  - The gated top's slack is thin: setup +0.103 ns (a scan input into
    partition 2, after the recovery stage took the top from +0.797 to
    +0.076 ns on sign-off's maximum extraction) and hold +0.068 ns. The
    recovery stage saved 0.3% of cell area and about 0.4% of power by the
    timer's default activity, since most cells are already the smallest.
  - At the slow corner four nets inside each partition's tree reach
    158.8 ps of slew below the partition's root gate when seen from the
    top (release 1.0: 157 ps). Sign-off judges clock slew at the typical
    corner, where the worst gated net has 104.2 ps, and our gated-net check
    lists the slow corner without failing on it.
  - In idle the report buffer and port and the sample buffer's write side
    keep a running clock behind their synthesis gates, as well as the units
    that the plan names, so that a stalled report can leave and the stream
    is taken at any time. The block energy is measured on the workload
    run's last block, which holds no read-out, and the SRAM access energy
    is an estimate from the duties of the enables, as in sign-off.
  - Not checked: placement of the top in any orientation but R0, the window
    for the release of `rst_n` in scan mode beyond sign-off's 8 ns bound, and
    the chip's supply from its pads to the taps. The top's Liberty view
    leaves out the clock-to-clock exceptions, so it is pessimistic there.

## Building and testing

The project needs the installed tools named in `tools/README.rst`, OpenROAD,
the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`,
which is the project's sign-off and is configured in `signoff/`.

- `make synth`, `make place`, `make final`: both levels through synthesis,
  detailed placement, and routing to GDS (`build/acq_part/`, `build/acq_top/`).
- `make views`: the hand-off views of each routed level, in
  `build/LEVEL/handoff/` for `acq_part` and `acq_top`. They are the GDS as
  signed off (`LEVEL.gds`), the LEF abstract with pins, obstructions by layer
  and supply pins (`LEVEL.lef`), Liberty at the slow, typical and fast corners
  (`LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib`), the netlist without
  fill, without and with supply pins (`LEVEL.v`, `LEVEL_pg.v`), SPEF at
  maximum, nominal and minimum RC (`LEVEL_slow.spef`, `LEVEL_typ.spef`,
  `LEVEL_fast.spef`), and the constraints of each mode with every port delay
  as a number (`LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_capture.sdc`,
  `LEVEL_bist.sdc`). None is committed. `make check-views`, which CI runs,
  builds them and fails on a missing or empty view, or on constraints that
  source another file.
- `make eco-src`, `make eco`: release 1.1's patched sources in
  `build/acq_top_eco/src/`, and the ECO stage on release 1.0's routed top,
  to `build/acq_top_eco/final.gds`. `make eco-checks` runs the own checks
  on the ECO layout, and `make eco-views` its hand-off views (in
  `build/acq_top_eco/handoff/`, which `make views` also builds).
- `make grade`, `make grade-checks`, `make grade-views`: the 133 MHz
  grade's two levels to GDS in `build/acq_part_133/` and
  `build/acq_top_133/` (release 1.1's patched sources, `make eco-src`), its
  own checks, each after its planted fault, and its hand-off views (named
  `acq_part_133_slow.lib` and so on, in each level's `handoff/`).
- `make lp`, `make lp-checks`, `make lp-views`: release 1.3's gated levels
  to GDS in `build/acq_part_lp/` and `build/acq_top_lp/` (sources from
  `make lp-src`, with the recovery stage unless `LP_RECOVERY=0`), their own
  checks, each after its planted fault, and their hand-off views.
  `make power-baseline` and `make power-lp` give power by unit and kind in
  three windows for release 1.1 and 1.3, from routed levels and their views.
  `make antenna` runs the stricter antenna deck on the ECO's, the grade's
  and the gated levels' GDS.
- `make sp`, `make sp-checks`, `make sp-views`: release 1.4's spared levels
  to GDS in `build/acq_part_sp/` and `build/acq_top_sp/` (sources from
  `make sp-src`), their own checks with the spare check, and their views.
  `make mo-src`, `make mo`, `make mo-checks`, `make mo-views`: the ECO's
  patched sources, the metal-only ECO stage on the routed spared top to
  `build/acq_top_mo/final.gds` with its own-target report
  (`build/acq_top_mo/reports/mo_summary.txt`) and GDS comparison, its own
  checks and views. `make power-sp` gives the spared engine's power in four
  windows, and `make antenna-LEVEL` the strict antenna deck on one level.
- `make bench`: the testbench runs in the simulator outside sign-off.
- `make check-floorplan`, `make check-scan`, `make scan-sim`, `make xcheck`,
  `make bist-sim`, `make equivalence`, `make check-clocks`, `make flat-timing`,
  `make ir-shift`: the project's own checks, each run after a planted fault
  that it must reject.
- `make signoff`: the ten levels of releases 1.0 to 1.4 to GDS, the whole
  sign-off of each (a top after its partition), the own checks of each, the
  gated and spared levels' power and the hand-off views, outside CI; with
  `make -j3 signoff` levels build and sign off side by side (88.8 minutes
  for the seven levels of release 1.3 in run 029, one at a time). `SIGNOFF_FLAGS=--release` applies the release bars, and
  `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`.
- `signoff run signoff/acq_part_checkers.toml --only mutants`: the
  partition's mutants with the checkers at the SRAM and partition pins.
- `make pin-table`: the integration note's pin table from the routed top.
- `make docs`: every document parses, and the committed pin table equals a
  fresh one once the top is routed.
- Test command (what CI runs): `bash scripts/ci.sh`. It runs the model tests,
  `signoff run --only lock,design,bench,coverage` at all ten levels, with
  `mutants` at the six levels of releases 1.0, 1.1 and 1.4 (the grade's and
  the gated levels' draws mutate the code of the ECO level and of the spared
  levels, and are left to `make signoff`), the partition's mutants with the
  pin checkers, the flow at full
  size to GDS for release 1.0, the ECO stage, the grade, the gated and the
  spared levels and the metal-only ECO stage, the documents, the hand-off
  views of all five releases, the routing, antenna, slack and constraint
  checks of the routed levels (the metal-only ECO level with its frozen
  check), `signoff run --early` on each placed level (the ECO level on its
  placement before routing), release 1.0's own checks and the grade's, the
  gated and the spared levels' floorplan and scan checks (the spared ones
  with the spare check and its faults), and ends with a line
  `ci: N passed, N failed`. Independent steps run side by side in lanes
  (function runs at `-j 3`, each top's in a lane of its own, the
  partitions' in one and the grade's and gated levels' in one, make at 4
  threads, one lane for every
  make of releases 1.0 and 1.1, one for the grade, one for the gated levels
  and one for the spared levels and the metal-only ECO), and each step's log is
  kept in `build/ci/logs/`. The other own checks of the ECO levels, the
  grade, the gated and the spared levels, their power and the mutants of
  the grade's and the gated levels run in `make signoff`, not in CI. A clean clone of `585e68d` (release 1.2
  with its records) with an empty HOME passed all 35 steps of release 1.2's
  CI in 21 minutes 50 seconds; a clean clone of `d2c175b` (release 1.3 with
  its records) with an empty HOME passed all 44 steps in 25 minutes 45
  seconds; a clean clone of `9a8aafe` (release 1.4's levels with their
  records) with an empty HOME passed all 56 steps in 70 minutes, while a
  release run of `make -j2 signoff` shared the machine. Alone on the
  machine, a clean clone of `d61ff9b` passed all 56 steps in 43 minutes 16
  seconds, with the spared lane's three function runs (2,588 s) setting the
  time; with the ECO level's function moved to a lane of its own
  (`b9b7d67`), a clean clone of `b9b7d67` with an empty HOME passed all 56
  steps in 34 minutes 37 seconds (433 CPU minutes on 15 cores; the longest
  step, the spared top's function run, 1,582 s). With the grade's and the
  gated levels' mutants left to `make signoff` and the function lanes as
  above (`4c7e820`), a clean clone of `4c7e820` with an empty HOME, alone
  on the machine, passed all 56 steps in 25 minutes 20 seconds (318 CPU
  minutes; the longest step, the spared top's function run, 1,342 s),
  inside the aim of 30 minutes.
- `signoff` accepts `--record` or `--release`, not both in one run.

`build/` is meant to be a link to a folder outside the checkout. Every result
is rebuilt from committed files by `make`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | bit-exact reference model, case generator and cases, scan flush |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage (OpenROAD commands) |
| `tools/` | synthesis script, tool command lines and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | release 1.1's patches, bench faults and the ECO level's make rules |
| `grade/` | release 1.2's make rules: the grade's levels, own checks and views |
| `lp/` | release 1.3's RTL patch, gating testbench and make rules: the gated levels, own checks and views |
| `sp/` | release 1.4's revision patch, the spared levels' checker bench and make rules: levels, own checks and views |
| `mo/` | release 1.4's ECO patches, IDLE bench, fault copies and make rules of the ECO stage, own checks and views |
| `power/` | make rules of the power script (scripts in `scripts/power/`) |
| `checks/` | make templates of a partition and its top's own checks and views, and the strict antenna deck |
| `scripts/` | CI entry and the project's own checks |
| `doc/` | specification, interface, constraints, design review, integration note, its pin table and the spare maps |
| `runs/` | table of runs and records of the runs that decided something |
