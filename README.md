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
slot. The current sources mend three faults seen at the ports of every
release (STATUS read idle before a report was in its buffer, BIST inject
taken a cycle late when its wire is slower than run's, and the scan-enable
assertion firing in the documented scan entry), and every laid-out level
was built and signed off again from them (run 039).

<img src="doc/images/acq_top_sp.png" width="360" alt="Routed top of release 1.4's base: four partitions around the central band, sample buffer SRAMs at its west end, keep-out at the north-east corner">

The routed spared top laid out from the mended sources (run 039), drawn by
`make sp-pictures`.

## Targets and measured results

### Current sources

`make -j2 signoff SIGNOFF_FLAGS=--record` on commit `6cc1648` built all
nine laid-out levels from the mended sources, signed each off in every mode
(`func`, `shift`, `capture`, `bist`) at the slow, typical and fast corners,
and ran every own check and the power of the gated, spared and derivative
engines, all of which passed (run 039). The bench's checks of the mends
came as patches to copies of the locked bench (`tb/mends.patch` for an
extra bench of `acq_top`, `eco/bench_mends.patch` for the patched copies of
the later releases) in `0865982`. On that commit CI passed the lock,
design, bench and coverage items at all nine levels, and sign-off's function
items (lock, design, bench, gate-level simulation, coverage and mutants) all
passed at `acq_top`, `acq_top-133` and `acq_top-row` (run 039). On
`528c664`, which changes only the interface specification, the same items
passed at the other six levels, the four partitions, `acq_top-lp` and
`acq_top-sp`, and the stricter antenna deck found no marker on the four new
top layouts (run 040). A clean clone of `528c664` with an empty build
folder ran `make -j2 signoff SIGNOFF_FLAGS=--release` in 118 minutes:
SIGNOFF PASS at all nine levels under the release bars, every own check
passed, sign-off's record item matched every figure, and the DEF and GDS
of every level equal those of run 039 (run 041). Sign-off figures are
recorded in `runs/signoff.csv`. The
SRAMs use the kit's models, so figures that rest on their timing or power
are estimates.

| Level | Sign-off | Setup, slow corner | Hold, every corner | Power (sign-off window) | Synthesized cells |
|---|---|---|---|---|---|
| `acq_part` | SIGNOFF PASS | +0.331 ns | +0.099 ns | 27.43 mW | 25,625 |
| `acq_top` | SIGNOFF PASS | +0.844 ns | +0.081 ns | 130.60 mW | 11,939 |
| `acq_part-133` | SIGNOFF PASS | +0.138 ns (7.5 ns) | +0.113 ns | 29.39 mW | 25,835 |
| `acq_top-133` | SIGNOFF PASS | +0.556 ns (7.5 ns) | +0.057 ns | 139.84 mW | 11,973 |
| `acq_part-lp` | SIGNOFF PASS | +0.187 ns | +0.116 ns | 23.35 mW | 25,442 |
| `acq_top-lp` | SIGNOFF PASS | +0.409 ns | +0.013 ns | 102.09 mW | 10,482 |
| `acq_part-sp` | SIGNOFF PASS | +0.214 ns | +0.127 ns | 22.98 mW | 25,442 |
| `acq_top-sp` | SIGNOFF PASS | +0.414 ns | +0.075 ns | 100.60 mW | 10,453 |
| `acq_top-row` | SIGNOFF PASS | +0.332 ns | +0.023 ns | 102.15 mW | 10,060 |

A top's power is the whole engine's. The partitions' layouts did not change
and their figures equal their last record. The tops were laid out again
from the flow as it stood, except that the gated top now buffers its
partition clock pins as the spared top does, since its crossing registers
came out 0.110 ns from their mean (limit 0.10). The ECO stages of releases
1.1 and 1.4 are no longer built (see Status).

### Release 1.4's levels as released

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

### The derivative top

`acq_top_row` carries release 1.4's ECO function (STATUS.IDLE, revision 2)
with the mends and release 1.4's spared partition as released. The figures
come from run 039 (commit `6cc1648`) unless the run column names another.
Release 1.5's own figures (runs 036 to 038) are in `doc/releases.rst`.

| Target | Limit | Derivative | Run |
|---|---|---|---|
| Outline | within 4,850 x 1,500 um and 7,275,000 um2 | 4,779.84 x 1,496.88 um, 7,154,847 um2 | 039 |
| Setup / hold, every mode, slow / fast corner | slack >= 0 | +0.332 ns (func, bist), +1.769 ns (shift, capture) / +0.023 ns | 039 |
| Flat timing across the hierarchy, four modes, both corners | slack >= 0 | setup +0.237 ns, hold +0.079 ns | 039 |
| Crossing registers, every corner | within 0.1 ns of their mean | 0.099 ns slow, 0.069 ns fast | 039 |
| Insertion and skew, gated sinks included | 5.1 ns, 0.6 ns | at most 2.784 ns and 0.239 ns | 039 |
| Gated nets | at most 8 sinks, slew 150 ps at typical | 8 sinks, 120.5 ps | 039 |
| Hold buffers | under 2% of cell area | top 1.13%, engine 1.37% | 039 |
| Static drop at 1.25 times the load, shares added | 2% | last segment 0.64% (sign-off: top 0.358%, partition 0.155% at the load); shift VDD 0.587%, VSS 0.841% | 037, 039 |
| Scan chains | at most 1,000 flops, within 10% | 32 chains of 708 to 745 flops, flush passes | 039 |
| Four-state reset, BIST of 24 SRAMs from idle, equivalence, BIST control skew | pass | pass | 039 |
| Coverage and mutants | the release bars | lines 97.2%, branches 94.6%; mutants 93.3%, control 80.0% by the design's own bench | 039 |
| Power in sign-off's window, engine | at most 131.3 mW | 102.3 mW (sign-off 102.2 mW) | 039 |
| Block energy | at least 15% below 11,805 nJ | 9,190 nJ (-22.2%) | 039 |
| Idle power | at most 8.97 mW | 3.61 mW | 039 |
| Block interval | at most 10,000 cycles | 9,396 cycles | 039 |
| Spare reach | every top register within 150 um of a group | 3,053 registers, farthest 105.7 um | 039 |

The read-out window (a block and its report's read-out) takes 10,724.5 nJ
(run 039). The top's clock trees took 3.56 mW in sign-off's window against
2.72 mW on release 1.4's spared top (run 037).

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

Releases 1.0 to 1.5 are signed off at their commits. On the current
sources, every laid-out level is signed off again (run 039), and
`signoff/pending` lists nothing. Closed since release 1.5:

- RUNNING is held until the report is in the report buffer, so STATUS never
  reads idle while a report is still to come. The bench's `rst_ring` run
  reads STATUS back to back through four dwell ends placed to cover every
  phase of the status copies (as an extra bench at release 1.0's top and in
  the patched benches of the later releases), and failed on the unmended
  sources (`755f2b1`).
- The TAP loads BIST run one `tck` cycle after inject, so the engines never
  see the pair out of order, whatever the skew between the wires.
  `make bist-skew` sweeps the write over a `clk` period with either wire
  0.3 ns late, and failed on the unmended sources.
- The scan-enable assertions rest over each `rst_n`, so the documented scan
  entry with `scan_en` high no longer fires them. The bench's `tap` run
  makes that entry, and failed on the unmended sources.
- The interface, the integration note and the specification correct two
  statements (`smp_ready` after a restart at position 511, the scan frames
  after capture) and state nine rules that were left to guess.

These are open:

- The ECO stages of releases 1.1 and 1.4 (the functional ECO on release
  1.0's routed top and the metal-only ECO on the spared top: `eco/stage.mk`,
  `eco/checks.mk`, `mo/stage.mk`, `mo/checks.mk`, `flow/eco_*.tcl`,
  `flow/mo_*.tcl`, their scripts and the configurations `acq_top_eco` and
  `acq_top_mo`) stay in the tree, outside the build and CI. They last ran,
  and were signed off, at commit `755f2b1`, on the unmended layouts. Run on
  the new bases they failed our checks (run 039), so the mended release 1.4
  function is laid out only as the derivative top, and release 1.1's
  function only within the grade and the gated and spared levels.
  `make power-baseline` reads the ECO level and also runs at `755f2b1`.
- The metal-only ECO now takes spares near its clocks (`f98576e`). On the
  mended spared top it passes its own checks, its ECO summary and the
  stricter antenna deck, and sign-off passed its slack, clocks, power,
  faults and gate-level simulation, but sign-off's equivalence item reports
  2,960 of 3,058 registers as differing from the ECO's synthesized netlist,
  and the rtl item likewise (run 042). In that run the DRC was killed
  before it ended, LVS and the levels item found the spared partition's GDS
  written after its sign-off (next item), and the configuration's slack
  windows still hold release 1.4's base figures. Our equivalence check is inconclusive on the ECO netlist as it
  stands and proves it equal to the ECO sources once the two used spare
  flops carry the names of the registers that they stand for, so the
  pairing of registers by name is the likely cause. It is not resolved, and
  the stage stays outside the build. The next step to try is to give the
  used spares their registers' names in the ECO database, which changes no
  mask. Its files are run with
  `make -f Makefile -f tools/mo.mk -f mo/stage.mk -f mo/checks.mk mo
  mo-checks`.
- The flow writes a level's GDS again when its DEF file is newer, by date
  and not by content, so a fresh checkout over a kept build folder writes
  every GDS again (same shapes, new bytes) and a top's sign-off then needs
  its partition signed off again (run 042).
- The gated top's hold slack is 13 ps and the derivative's 23 ps at the fast
  corner, and the derivative's crossing registers are 0.099 ns from their
  mean (limit 0.10), the thinnest margins in the project.
- The spared partition's own bench catches 25 of 30 drawn mutants (83.3%,
  under the release bar of 85%) in the working folder's draw (run 031), and 26 of 30
  (86.7%) in the draws of clean checkouts (runs 035, 041). Survivors
  of releases 1.0 to 1.4 that show at no port are listed by release.
- On the spared levels our spare check prints register reach without
  judging it. On the derivative top it judges it, and every register lies
  within 105.7 um.
- Gated clock nets reach 182.6 ps at the slow corner, where sign-off does
  not judge clock slew.
- Not checked: placement of the top in any orientation but R0, the window
  for the release of `rst_n` in scan mode, and the chip's supply from its
  pads. The stricter antenna deck runs outside CI and `make signoff` (last
  run 040).
- The derivative keeps the report buffer's entries with the sorter at the
  middle channel and only the report port's registers at the east end,
  where the plan put the whole buffer (run 036).
- The bench's older scan section holds `rst_n` low for 3 cycles, under the
  documented 4, and enters scan mode with a report pending. The skew bench
  models skew on the wires and not a metastable first stage, and stands in
  `clk` for the ECO copy's engine clock gate.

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
| `make eco-src` | release 1.1's patched sources, which the grade, the gated, the spared and the derivative levels read (the ECO stage on 1.0's routed top runs at `755f2b1`) |
| `make grade`, `make grade-checks`, `make grade-views` | release 1.2's levels in `build/acq_part_133/` and `build/acq_top_133/`, own checks and views |
| `make lp-src`, `make lp`, `make lp-checks`, `make lp-views` | release 1.3's gated levels in `build/acq_part_lp/` and `build/acq_top_lp/`, with the recovery stage unless `LP_RECOVERY=0` |
| `make sp-src`, `make sp`, `make sp-checks`, `make sp-views` | release 1.4's spared levels in `build/acq_part_sp/` and `build/acq_top_sp/`, own checks with the spare check, and views |
| `make mo-src` | release 1.4's ECO sources, which the derivative top reads (the metal-only ECO stage on the spared top runs at `755f2b1`) |
| `make row`, `make row-checks`, `make row-reuse`, `make row-views`, `make row-long-paths` | release 1.5's derivative top in `build/acq_top_row/` from the ECO's patched sources and the spared partition's views, its own checks, the partition reuse check, views and long-path report |
| `make power-lp`, `make power-sp`, `make power-row` | power by unit and kind of the gated levels in three windows and of the spared and derivative levels in four (`make power-baseline`, release 1.1's, runs at `755f2b1`) |
| `make antenna`, `make antenna-LEVEL` | the stricter antenna deck on the grade's, the gated, the spared and the derivative levels' GDS, or on one level |
| `make bench` | the testbench in the simulator outside sign-off |
| `make check-floorplan`, `make check-scan`, `make scan-sim`, `make xcheck`, `make bist-sim`, `make bist-skew`, `make equivalence`, `make check-clocks`, `make flat-timing`, `make ir-shift` | the project's own checks, each run after a planted fault that it must reject |
| `make signoff` | the nine laid-out levels to GDS, the whole sign-off of each (a top after its partition), their own checks, power and hand-off views, outside CI |
| `signoff run signoff/acq_part_checkers.toml --only mutants` | the partition's mutants with the checkers at the SRAM and partition pins |
| `make pin-table`, `make docs` | the integration note's pin tables from release 1.0's and the derivative's routed tops, and a parse of every document with the tables compared |
| `make pictures`, `make grade-pictures`, `make lp-pictures`, `make sp-pictures`, `make row-picture` | the pictures in `doc/images/` |

With `make -j3 signoff` levels build and sign off side by side. Release
1.3's seven levels took 88.8 minutes one at a time (run 029), release 1.4's
ten 88.9 minutes at `-j2` (run 035), release 1.5's eleven 104.4
minutes at `-j2` (run 038), and the sign-off and own checks of the nine levels of the
mended sources 134 minutes at `-j2` on layouts already built (run 039).
`SIGNOFF_FLAGS=--release` applies the release bars, and
`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. The
`signoff` command accepts `--record` or `--release`, not both in one run.

Test command (what CI runs): `bash scripts/ci.sh`. It runs the model tests,
`signoff run --only lock,design,bench,coverage` at all nine levels with
`mutants` at release 1.0's levels, the grade's top, the spared levels and
the derivative top, the flow at full size to GDS for every laid-out level, the documents, the hand-off views, the routed
levels' checks with the BIST control skew bench, `signoff run --early` on
each placed level and the floorplan, spare, reuse and scan checks. Independent steps run side by side in lanes,
each step's log is kept in `build/ci/logs/`, and the run ends with a line
`ci: N passed, N failed`. A clean clone of `2355c23` with an empty HOME
passed all 56 steps in 34 minutes 22 seconds while the sign-off of run 042
shared the machine, over the aim of 30 minutes (release 1.5's 62 steps
took 33 minutes 30 seconds alone). The steps in full and the earlier timings
are in `doc/releases.rst`, section "Continuous integration".

The tools' versions, the tool that runs each step, and their own scripts and
command lines are in `tools/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench, its checkers and the BIST control skew bench |
| `model/`, `tests/` | bit-exact reference model, case generator and cases, scan flush |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage (OpenROAD commands) |
| `tools/` | synthesis script, tool command lines and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | release 1.1's patches and bench faults, the make rules of its sources, and the ECO stage's rules, outside the build |
| `grade/` | release 1.2's make rules: the grade's levels, own checks and views |
| `lp/` | release 1.3's RTL patch, gating testbench and make rules: the gated levels, own checks and views |
| `sp/` | release 1.4's revision patch, the spared levels' checker bench and make rules: levels, own checks and views |
| `mo/` | release 1.4's ECO patches, IDLE bench and the make rules of its sources, and the ECO stage's rules, fault copies, own checks and views, outside the build |
| `row/` | release 1.5's make rules: the derivative top, its sign-off, own checks, views, reuse check and the released partition's view digests |
| `power/` | make rules of the power script (scripts in `scripts/power/`) |
| `checks/` | make templates of a partition and its top's own checks and views, the strict antenna deck and the BIST control skew bench's rules |
| `scripts/` | CI entry and the project's own checks |
| `doc/` | specification, interface, constraints, design review, integration note, its pin table, the spare maps and the releases |
| `runs/` | table of runs and records of the runs that decided something |
