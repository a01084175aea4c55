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

![Placed top level: four partitions around the central band, sample buffer SRAMs at its west end, keep-out at the north-east corner](doc/images/acq_top.png)

The picture is the placed top (`make pictures`, from the run of commit
`e056448`).

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size with scan chains stitched; clock trees, routing, GDS and the full
sign-off in every mode are the open work. RTL is not frozen.

- Closed: specification and interface (`doc/`), reference model and cases,
  full RTL of both levels, the self-checking bench (11 runs, all pass at RTL),
  constraints of all four modes at both levels, synthesis and the flow through
  detailed placement with scan stitching, the floorplan and scan checks and the
  gate-level scan flush.
- Open: clock tree, routing, GDS, partition views from a routed partition, the
  whole sign-off run, mutants (two short of each bar), flat timing, IR drop,
  memory BIST and the four-state check on netlists, equivalence in CI.
  `signoff/pending` lists every known miss with its figure.

## Targets and measured results

Figures at placement are read by the flow's own timing at the slow corner
(1.08 V, 125 C) in the functional mode with 5% derates and 240/50 ps
uncertainty, on ideal clocks and estimated wires. They are not sign-off
figures. Run numbers refer to `runs/runs.csv`; all figures come from commit
`e056448` unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 8 ns, slack >= 0 | partition +0.370 ns, top +0.960 ns at placement | 006 |
| Hold, fast and slow corners | slack >= 0 | not judged: no clock tree yet (partition reads -0.564 ns on ideal clocks at the SRAM inputs) | open |
| Block interval | at most 10,000 cycles | 9,396 cycles (`FIGURE block_cycles`, bench run `workload`) | sign-off bench at `4bb1d67` |
| Partition utilization (cells over core less macros and halos) | 62% | 64.4% placed (61.9% target at floorplan) | 006 |
| Channels between partitions | at most 40 um | 20 um | 006 |
| North-east keep-out 150 x 150 um | no cells or signal wires | none; placement blockage and obstructions on all seven layers | 006 |
| Outline | near square | 2,427 x 2,555 um (6.20 mm2), aspect 0.95 | 006 |
| Scan chains | at most 1,000 flops, balanced within 10% | 32 chains of 708 to 735 flops, 3.8% apart; no lockups needed | 006 |
| Routing layers | signals Metal1 to Metal5, supply up to TopMetal1 / TopMetal2 | set in the flow; no routing yet | open |
| Skew, insertion delay | 0.6 ns, 5.1 ns per domain | not built yet | open |
| Hold buffers | under 2% of cell area | not built yet | open |
| Static IR drop | 2% at 1.25 times load, per rail | not run | open |
| Coverage | 90% lines and branches | passed (`signoff --only coverage`) | sign-off at `4bb1d67` |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 13 of 20 | sign-off at `4bb1d67`; pending |
| Synthesized size | statement: 30,500 a partition, 16,000 top | 25,587 a partition, 11,793 top, 114,141 in all | 006 |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, OpenROAD,
the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`,
which is the project's sign-off and is configured in `signoff/`.

- `make synth`, `make place`: both levels through synthesis and detailed
  placement (`build/acq_part/`, `build/acq_top/`).
- `make bench`: the testbench runs in the simulator outside sign-off.
- `make check-floorplan`, `make check-scan`, `make scan-sim`: the project's own
  floorplan and scan checks, each run after a planted fault that it must reject.
- `make docs`: every document parses.
- Test command (what CI runs): `bash scripts/ci.sh`. It runs the model tests,
  `signoff run --only lock,design,bench,mutants` at both levels, the flow at
  full size, `signoff run --early` on each placed level and the own checks,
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
