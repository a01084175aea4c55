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
come from `make pictures` on the layouts of commit `dc0cc81`, the signed-off
ones.

## Status

Both levels are **signed off**: `signoff run` in full, in every mode
(`func`, `shift`, `capture`, `bist`), gives `SIGNOFF PASS acq_part` (28
checks passed) and `SIGNOFF PASS acq_top` (30 checks passed, including the
check that the partition's own run passed on the same GDS and RTL), on the
layouts that `make final` builds from commit `dc0cc81` (runs 012 to 014).
The project's own checks of the routed levels pass as well (floorplan, scan
chains, scan flush, four-state reset, netlist BIST of all 24 SRAMs,
equivalence, clock tree targets, flat timing in every mode at both corners,
shift-mode IR drop). `signoff/pending` holds one project row, explained
below.

**RTL freeze** was declared at commit `2a83418`. A second review of the
plan then called for a commit register for the search settings and a report
start flag (`rpt_first`), which changed the RTL after freeze (run 014 gives
the cases and the failing runs). The RTL is frozen again at commit `8adc217`,
the last change to `rtl/`. A later RTL change needs a reason from a report,
a review or a failing test, recorded in `runs/`.

- Closed: specification and interface (`doc/`), reference model and cases,
  full RTL of both levels, the self-checking bench (12 runs), constraints of
  all four modes at both levels, the flow from synthesis to GDS with scan
  stitched by location, clock trees, routing, views and GDS at both levels,
  the whole sign-off of both levels, and the own checks above.
- Open: the locked planned sizes (61,000 and 32,000 cells) are twice the
  statement's estimates; they are kept as locked and listed as the project
  row `limits-cells` in `signoff/pending` (the size check passes either way).
  515 gcell edges of the partition's global route use part of the reserve
  that the flow's layer adjustments hold back, with none over its real
  capacity and a clean detailed route. The flow and our own timing scripts
  read one nominal extraction; sign-off scales its own for the RC corners.
  No bench run makes a commit wait for a configuration copy in flight, so
  the rule that drops setting writes meanwhile is specified but not
  simulated (run 014).

## Targets and measured results

Figures come from the whole sign-off runs of commit `dc0cc81` (run 014,
`runs/signoff.csv`) unless the row names an own check; own checks were run
with `make` on the same layouts. The SRAMs use the kit's models, so
figures that rest on their timing are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup, every mode and corner | 8 ns, slack >= 0 | partition +0.331 ns, top +0.360 ns | sign-off slack, 014 |
| Hold, every mode and corner | slack >= 0 | partition +0.099 ns, top +0.069 ns | sign-off slack, 014 |
| Flat timing across the hierarchy | slack >= 0 in every mode | worst setup +0.315 ns (shift and capture, slow), worst hold +0.103 ns (func and bist, fast) | `make flat-timing` |
| Block interval | at most 10,000 cycles | 9,396 cycles (`FIGURE block_cycles`, bench run `workload`) | sign-off bench |
| Partition utilization (cells over core less macros and halos) | 62% | 64.7% | `make check-floorplan` |
| Channels between partitions | at most 40 um | 20 um | `make check-floorplan` |
| North-east keep-out 150 x 150 um | no cells or signal wires | none | `make check-floorplan` |
| Outline | near square | top 2,508 x 2,638 um (6.62 mm2, aspect 0.95), partition 1,108 x 1,115 um | sign-off, 014 |
| Scan chains | at most 1,000 flops, balanced within 10% | 32 chains of 708 to 741 flops, 4.7% apart | `make check-scan` |
| Insertion delay and skew per domain | 5.1 ns, 0.6 ns | at most 2.045 ns and 0.147 ns (slow corner) | `make check-clocks` |
| Crossing and pin registers | within 0.1 ns of one arrival | within 0.040 ns (slow), 0.025 ns (fast) | `make check-clocks` |
| 512x64 and its capture flops | within 0.15 ns | 0.073 ns (slow), 0.036 ns (fast) | `make check-clocks` |
| Clock slew | 150 ps | partition 86 ps, top 60 ps | sign-off clocks, 014 |
| Hold buffers | under 2% of cell area | partition 0.74%, top 0.23%, engine 0.68% | `make check-clocks` |
| Router violations, DRC, LVS | none | none at either level | sign-off, 014 |
| Static IR drop, functional load | 0.8% a level | partition 0.09%, top 0.57% | sign-off ir, 014 |
| Static IR drop at 1.25 times the shift load | 2% (1.0% a level) | partition 0.200%, top 0.601%, sum 0.801% (VDD) | `make ir-shift` |
| Power in the workload window | none | partition 27.4 mW, top 131.2 mW | sign-off power, 014 |
| Coverage | 90% lines and branches | partition 97.8% and 96.9%, top 97.0% and 94.0% | sign-off coverage, 014 |
| Mutants | sign-off's bars | 86.7% of all, 80.0% and 75.0% of control | sign-off mutants, 014 |
| Synthesized size | statement: 30,500 a partition, 16,000 top | 25,625 a partition, 11,993 top | sign-off size, 014 |

Sign-off excerpts (commit `dc0cc81`):

```
PASS  slack        84 of 84 items passed, 118 s
PASS  gatesim      22 of 22 items passed, 290 s
PASS  drc          3 of 3 items passed, 776 s
SIGNOFF PASS acq_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

PASS  bench        17 of 17 items passed, 67 s
PASS  slack        96 of 96 items passed, 81 s
PASS  clocks       41 of 41 items passed, 120 s
PASS  gatesim      24 of 24 items passed, 217 s
PASS  ir           2 of 2 items passed, 344 s
PASS  lvs          11 of 11 items passed, 407 s
PASS  drc          3 of 3 items passed, 701 s
PASS  levels       1 of 1 items passed, 0 s
SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
```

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
  then of the top, and the own checks (outside CI, about 40 minutes).
- `make docs`: every document parses.
- Test command (what CI runs): `bash scripts/ci.sh`. It runs the model tests,
  `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow at
  full size to GDS, the routing, antenna, slack and constraint checks of both
  routed levels, `signoff run --early` on each placed level and the own checks,
  and ends with a line `ci: N passed, N failed`.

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
| `doc/` | specification, interface, constraints, design review |
| `runs/` | table of runs and records of the runs that decided something |
