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
all 24 SRAMs. Release 1.4 adds spare cells, revision cells and a metal-only
ECO to the clock-gated engine, and release 1.5 a derivative top,
`acq_top_row`, with the four partitions in a row for a 4,850 by 1,500 um
slot.

<img src="doc/images/acq_top_sp.png" width="360" alt="Routed top of release 1.4's base: four partitions around the central band, sample buffer SRAMs at its west end, keep-out at the north-east corner">

The routed top of release 1.4's base, drawn by `make sp-pictures`.

## Targets and measured results

The figures in this table are release 1.4's, on the spared levels `acq_part_sp` and
`acq_top_sp` and the metal-only ECO level `acq_top_mo`. The base levels were
built and checked in run 030 and recorded in run 031, both on commit
`cd41948`, and the ECO level was recorded in run 033. The release run 035
rebuilt every level from a clean checkout of `5a63401`, its record check
reproduced each sign-off figure, and every own check passed again (three
of them after an ordering fix). Sign-off figures are recorded in
`runs/signoff.csv`. The SRAMs use the kit's models, so figures that rest on
their timing or power are estimates.

| Target (slow corner, 1.08 V, 125 C, with OCV) | Limit | Release 1.4 | Run, commit |
|---|---|---|---|
| Sign-off in every mode (`func`, `shift`, `capture`, `bist`) | SIGNOFF PASS at every level | all ten levels of releases 1.0 to 1.4 | 035 (`5a63401`) |
| Main clock, setup, every mode and corner | 8 ns, slack >= 0 | partition +0.214 ns, top +0.383 ns, ECO level +0.383 ns | 031 (`cd41948`), 033, 035 (`5a63401`) |
| Hold, every mode and corner | slack >= 0 | partition +0.127 ns, top +0.056 ns, ECO level +0.056 ns | 031 (`cd41948`), 033, 035 (`5a63401`) |
| Port budgets (sample stream 3.6 ns, report 4.0 ns, ring 8 ns, TAP and scan 40%) | met in every mode | pass at every level | 035 (`5a63401`) |
| Flat timing across the hierarchy | slack >= 0 in every mode | passes in all four modes at both corners | 030 (`cd41948`) |
| Block interval | at most 10,000 cycles | 9,396 cycles | 031 (`cd41948`), 035 (`5a63401`) |
| Outline (die area goals) | at most release 1.0's | partition 1.2444 mm2, top 6.6552 mm2 | 031 (`cd41948`), 035 (`5a63401`) |
| Partition utilization | 62.0% at the floorplan, spares counted | 61.95% | 030 (`cd41948`) |
| Channels at most 40 um, north-east keep-out of 150 x 150 um, signal layers | floorplan targets | floorplan check passes at both levels | 030 (`cd41948`) |
| Scan chains | at most 1,000 flops, balanced within 10% | 32 chains, check and flush pass | 030 (`cd41948`), 035 (`5a63401`) |
| Insertion delay and skew per domain, gated sinks included | 5.1 ns, 0.6 ns | at most 2.467 ns, skew `clk_top` 0.199, partitions 0.130, `ring_clk` 0.062, `tck` 0.057 ns | 030 (`cd41948`) |
| Hold buffers | under 2% of cell area | partition 1.40%, top 0.61%, engine 1.32% | 030 (`cd41948`) |
| Static drop at 1.25 times the last-segment load | 2% (0.8% a level) | within the limit at both levels (sign-off ir) | 031 (`cd41948`), 035 (`5a63401`) |
| Static drop at 1.25 times the shift load | 2% | VDD 0.706%, VSS 0.998% | 030 (`cd41948`) |
| Netlist BIST, four-state reset, equivalence | pass | BIST of 24 SRAMs from idle, reset and equivalence pass | 030 (`cd41948`) |
| Router violations, DRC, LVS | none | none at any level | 035 (`5a63401`) |
| Synthesized size | at most 51,200 a partition, 24,000 top | partition 25,442, top 10,059 | 031 (`cd41948`), 035 (`5a63401`) |

The release goals of 1.1 to 1.4 (power, spare groups, revision cells, ECO
limits), and every earlier release's figures, are in `doc/releases.rst`.

### The derivative top of release 1.5

`acq_top_row` carries release 1.4's ECO function (STATUS.IDLE, revision 2)
with release 1.4's spared partition as released. The figures come from
runs 036 and 037 on commit `1518e44` (layout of `e3ede3b`), and the release
run 038 from a clean checkout of `35410ed` reproduced the sign-off figures.

| Target | Limit | Derivative | Run |
|---|---|---|---|
| Outline | within 4,850 x 1,500 um and 7,275,000 um2 | 4,779.84 x 1,496.88 um, 7,154,847 um2 | 036, 037 |
| Setup / hold, every mode, slow / fast corner | slack >= 0 | +0.477 ns (func, bist), +1.968 ns (shift, capture) / +0.054 ns | 037 |
| Flat timing across the hierarchy, four modes, both corners | slack >= 0 | setup +0.237 ns, hold +0.093 ns | 037 |
| Crossing registers, every corner | within 0.1 ns of their mean | 0.068 ns slow, 0.055 ns fast | 037 |
| Insertion and skew, gated sinks included | 5.1 ns, 0.6 ns | at most 2.588 ns and 0.179 ns | 037 |
| Gated nets | at most 8 sinks, slew 150 ps at typical | 8 sinks, 131.4 ps | 037 |
| Hold buffers | under 2% of cell area | top 1.16%, engine 1.38% | 037 |
| Static drop at 1.25 times the load, shares added | 2% | last segment 0.64% (sign-off: top 0.358%, partition 0.155% at the load); shift VDD 0.587%, VSS 0.841% | 037 |
| Scan chains | at most 1,000 flops, within 10% | 32 chains of 708 to 745 flops, flush passes | 037 |
| Four-state reset, BIST of 24 SRAMs from idle, equivalence | pass | pass | 037 |
| Coverage and mutants | the release bars | lines 97.2%, branches 94.6%; mutants 93.3%, control 75.0% by the design's own bench | 037 |
| Power in sign-off's window, engine | at most 131.3 mW | 102.6 mW (sign-off 102.4 mW) | 037 |
| Block energy | at least 15% below 11,805 nJ | 9,200 nJ (-22.1%) | 037 |
| Idle power | at most 8.97 mW | 3.67 mW | 037 |
| Block interval | at most 10,000 cycles | 9,396 cycles | 037 |
| Spare reach | every top register within 150 um of a group | 3,052 registers, farthest 89.5 um | 037 |

The top's clock trees take 3.56 mW in sign-off's window against 2.72 mW on
release 1.4's spared top (run 037).

## Releases

| Release | Commit | What it is | Verdict | Run |
|---|---|---|---|---|
| 1.5 | `35410ed` | derivative top `acq_top_row` in a row for a 4,850 by 1,500 um slot, release 1.4's function and spared partition | SIGNOFF PASS at all eleven levels | 038 |
| 1.4 | `5a63401` | spare and revision cells in the gated engine, metal-only ECO for STATUS.IDLE and revision 2 | SIGNOFF PASS at all ten levels | 035 |
| 1.3 | `a99d8ee` | clock gating and power recovery of the 125 MHz engine | SIGNOFF PASS at seven levels | 029 |
| 1.2 | `ade2da9` | 133 MHz speed grade of release 1.1's engine | SIGNOFF PASS at five levels | 023 |
| 1.1 | `85a91af` | settings set in the report's entry words, functional ECO on 1.0's routed top | SIGNOFF PASS at three levels | 019 |
| 1.0 | `1863366` | the engine, partition and top | SIGNOFF PASS at both levels | 015 |

Each release run built every level from a clean checkout with
`make signoff SIGNOFF_FLAGS=--release`, and the earlier releases rebuilt as
released and matched their record.

## Status

Releases 1.0 to 1.5 are signed off, and `signoff/pending` lists nothing.
Release 1.5 is commit `35410ed`; the later commits add documents and the
derivative's spare-map comparison. Each release's own figures and closed
items are in `doc/releases.rst`. These are open and left as they are at the release:

- The spared partition's own bench catches 25 of 30 drawn mutants (83.3%,
  under the release bar of 85%) when the other benches run first, and 26 of
  30 (86.7%) when it runs alone, as in the release run. Survivors of releases
  1.0 to 1.4 that show at no port are listed by release.
- On release 1.4's levels our spare check prints register reach without
  judging it: 206 partition registers and 66 top registers lie beyond the
  plan's 150 um from a spare group. On the derivative top it judges it, and
  every register lies within 89.5 um.
- The ECO level's frozen figures `cells_added` and `cells_removed` read 1 and
  5, and the target is judged by the `base_layers` item, which finds no
  change.
- Gated clock nets reach 182.6 ps at the slow corner, where sign-off does not
  judge clock slew.
- Not checked: placement of the top in any orientation but R0, the window for
  the release of `rst_n` in scan mode, and the chip's supply from its pads.
  The stricter antenna deck runs outside CI and `make signoff`.
- Release 1.5 keeps the report buffer's entries with the sorter at the
  middle channel and only the report port's registers at the east end,
  where the plan put the whole buffer: the entries' 337 wires overflowed the
  global route over the east inner SRAM (run 036).
- The derivative's mutants run in `make signoff`, not in CI.

## Building and testing

The project needs the installed synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, the IHP SG13G2 PDK
under `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off and is configured in `signoff/`. `build/` is meant to be a link to a
folder outside the checkout. Every result is rebuilt from committed files by
`make`.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make final` | release 1.0's two levels through synthesis, detailed placement and routing to GDS (`build/acq_part/`, `build/acq_top/`) |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of every routed level in `build/LEVEL/handoff/`, and their check, which CI runs |
| `make eco-src`, `make eco`, `make eco-checks`, `make eco-views` | release 1.1's patched sources, the ECO stage on 1.0's routed top, its own checks and views |
| `make grade`, `make grade-checks`, `make grade-views` | release 1.2's levels in `build/acq_part_133/` and `build/acq_top_133/`, own checks and views |
| `make lp-src`, `make lp`, `make lp-checks`, `make lp-views` | release 1.3's gated levels in `build/acq_part_lp/` and `build/acq_top_lp/`, with the recovery stage unless `LP_RECOVERY=0` |
| `make sp-src`, `make sp`, `make sp-checks`, `make sp-views` | release 1.4's spared levels in `build/acq_part_sp/` and `build/acq_top_sp/`, own checks with the spare check, and views |
| `make mo-src`, `make mo`, `make mo-checks`, `make mo-views` | the metal-only ECO on the routed spared top to `build/acq_top_mo/final.gds`, with its own-target report (`build/acq_top_mo/reports/mo_summary.txt`) and GDS comparison |
| `make row`, `make row-checks`, `make row-reuse`, `make row-views`, `make row-long-paths` | release 1.5's derivative top in `build/acq_top_row/` from the ECO's patched sources and the spared partition's views, its own checks, the partition reuse check, views and long-path report |
| `make power-baseline`, `make power-lp`, `make power-sp`, `make power-row` | power by unit and kind of releases 1.1 and 1.3 in three windows and of releases 1.4 and 1.5 in four |
| `make antenna`, `make antenna-LEVEL` | the stricter antenna deck on the ECO's, the grade's, the gated, the spared and the derivative levels' GDS, or on one level |
| `make bench` | the testbench in the simulator outside sign-off |
| `make check-floorplan`, `make check-scan`, `make scan-sim`, `make xcheck`, `make bist-sim`, `make equivalence`, `make check-clocks`, `make flat-timing`, `make ir-shift` | the project's own checks, each run after a planted fault that it must reject |
| `make signoff` | the eleven levels to GDS, the whole sign-off of each (a top after its partition), their own checks, power and hand-off views, outside CI |
| `signoff run signoff/acq_part_checkers.toml --only mutants` | the partition's mutants with the checkers at the SRAM and partition pins |
| `make pin-table`, `make docs` | the integration note's pin tables from release 1.0's and the derivative's routed tops, and a parse of every document with the tables compared |
| `make pictures`, `make grade-pictures`, `make lp-pictures`, `make sp-pictures`, `make row-picture` | the pictures in `doc/images/` |

With `make -j3 signoff` levels build and sign off side by side. Release
1.3's seven levels took 88.8 minutes one at a time (run 029), release 1.4's
ten 88.9 minutes at `-j2` (run 035), and release 1.5's eleven 104.4
minutes at `-j2` (run 038).
`SIGNOFF_FLAGS=--release` applies the release bars, and
`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. The
`signoff` command accepts `--record` or `--release`, not both in one run.

Test command (what CI runs): `bash scripts/ci.sh`. It runs the model tests,
`signoff run --only lock,design,bench,coverage` at all eleven levels with
`mutants` at the six levels of releases 1.0, 1.1 and 1.4, the flow at full
size to GDS for every release, the documents, the hand-off views, the routed
levels' checks, `signoff run --early` on each placed level and the floorplan,
spare, reuse and scan checks. Independent steps run side by side in lanes,
each step's log is kept in `build/ci/logs/`, and the run ends with a line
`ci: N passed, N failed`. A clean clone of `f5ce2b4` with an empty HOME,
alone on the machine, passed all 62 steps in 33 minutes 30 seconds, over
the aim of 30 minutes; the spared top's function run (1,224 s) set the time. The steps in full and the earlier timings
are in `doc/releases.rst`, section "Continuous integration".

The tools' versions, the tool that runs each step, and their own scripts and
command lines are in `tools/`.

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
| `row/` | release 1.5's make rules: the derivative top, its sign-off, own checks, views, reuse check and the released partition's view digests |
| `power/` | make rules of the power script (scripts in `scripts/power/`) |
| `checks/` | make templates of a partition and its top's own checks and views, and the strict antenna deck |
| `scripts/` | CI entry and the project's own checks |
| `doc/` | specification, interface, constraints, design review, integration note, its pin table, the spare maps and the releases |
| `runs/` | table of runs and records of the runs that decided something |
