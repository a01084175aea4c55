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
come from `make pictures` on the layouts of the release commit.

**Release 1.0** is commit `1863366`. From a clean checkout of it,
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

## Status

- Closed: specification and interface, reference model and cases, full RTL
  of both levels (frozen at `8adc217`, the last change to `rtl/`), the
  self-checking bench (12 runs, and checkers at the SRAM and partition pins),
  constraints of all four modes at both levels, the flow from synthesis to
  GDS with scan stitched by location, clock trees, routing and GDS at both
  levels, the whole sign-off of both levels with the release bars, the own
  checks, the hand-off views (`make views`), the integration note
  (`doc/integration.rst`) and a record of the worst paths (run 016).
- Open, and left as they are at the release:
  - Four mutants of the sign-off draws change nothing at any port, BIST
    result or macro pin (specification, section Mutants that no run
    catches). The partition's own configuration still lists eight
    survivors, because the checkers that catch seven of them run in the
    separate configuration `signoff/acq_part_checkers.toml` (run 017).
  - 515 gcell edges of the partition's global route use part of the reserve
    that the flow's layer adjustments hold back, with none over its real
    capacity and a clean detailed route.
  - The flow and our own timing scripts read one nominal extraction;
    sign-off and the hand-off SPEF scale it for the RC corners.
  - The core ring has no north bar, and its east bars end below the
    keep-out; the drop figures are measured on it as built.
  - The margin gains named in run 016 (a pin buffer on the partition's
    `scan_in[0]`, a shared subtree for the 512x64 and its capture flops,
    hold margins of 0.15 ns) were not tried.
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
- `make bench`: the testbench runs in the simulator outside sign-off.
- `make check-floorplan`, `make check-scan`, `make scan-sim`, `make xcheck`,
  `make bist-sim`, `make equivalence`, `make check-clocks`, `make flat-timing`,
  `make ir-shift`: the project's own checks, each run after a planted fault
  that it must reject.
- `make signoff`: both levels to GDS, the whole sign-off of the partition and
  then of the top, the own checks and the hand-off views (outside CI, about
  17 to 28 minutes). `SIGNOFF_FLAGS="--release --record"` applies the
  release bars and records the figures in `runs/signoff.csv`.
- `signoff run signoff/acq_part_checkers.toml --only mutants`: the
  partition's mutants with the checkers at the SRAM and partition pins.
- `make pin-table`: the integration note's pin table from the routed top.
- `make docs`: every document parses, and the committed pin table equals a
  fresh one once the top is routed.
- Test command (what CI runs): `bash scripts/ci.sh`. It runs the model tests,
  `signoff run --only lock,design,bench,coverage,mutants` at both levels and
  the partition's mutants with the pin checkers, the flow at full size to
  GDS, the documents, the hand-off views, the routing, antenna, slack and
  constraint checks of both routed levels, `signoff run --early` on each
  placed level and the own checks, and ends with a line
  `ci: N passed, N failed`. A clean clone with an empty HOME passed all 21
  steps in 16 minutes at commit `adb366f`.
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
| `scripts/` | CI entry and the project's own checks |
| `doc/` | specification, interface, constraints, design review, integration note and its pin table |
| `runs/` | table of runs and records of the runs that decided something |
