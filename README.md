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

The design is **not signed off**. Both levels are synthesized, placed with
scan chains, clock-tree built, routed with no router violation and streamed to
GDS at full size (`make final`, a few minutes at four threads). The partition
has had one whole sign-off run in every mode: 26 checks pass and clocks,
gatesim and record fail (run 007). The top has had only its routing, antenna,
slack and constraint checks. RTL is not frozen.

- Closed: specification and interface (`doc/`), reference model and cases,
  full RTL of both levels, the self-checking bench (11 runs, all pass, mutants
  and coverage over their bars at both levels), constraints of all four modes
  at both levels, the flow from synthesis to GDS, and the project's own
  floorplan, scan, scan-flush, four-state reset, netlist BIST and equivalence
  checks.
- Open: the partition's clock slew and gate-level runs, the top's fast-corner
  hold on the scan inputs into the partitions, the top's whole sign-off, flat
  timing, per-domain skew and shift-mode IR drop by our own scripts, and RTL
  freeze. `signoff/pending` lists every known miss with its figure.

## Targets and measured results

Routed figures come from sign-off's own timing on extracted parasitics at
commit `81e392a` (run 007); placement figures from the flow's estimates at
commit `e056448` (run 006). The SRAMs use the kit's models, so figures that
rest on their timing are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup, every mode and corner | 8 ns, slack >= 0 | partition +0.335 ns, top +0.755 ns | 007 |
| Hold, every mode and corner | slack >= 0 | partition +0.022 ns (007); top +0.065 ns after delay cells on the partition scan inputs (sign-off slack check, run 009) | 007, 009 |
| Block interval | at most 10,000 cycles | 9,396 cycles (`FIGURE block_cycles`, bench run `workload`) | sign-off bench |
| Partition utilization (cells over core less macros and halos) | 62% | 64.4% placed | 006 |
| Channels between partitions | at most 40 um | 20 um | 006 |
| North-east keep-out 150 x 150 um | no cells or signal wires | none | 006 |
| Outline | near square | 2,427 x 2,555 um (6.20 mm2), aspect 0.95 | 006 |
| Scan chains | at most 1,000 flops, balanced within 10% | 32 chains of 708 to 735 flops, 3.8% apart | 006 |
| Router violations, opens, antennas | none | none at either level | 007 |
| Partition insertion delay, skew | 5.1 ns, 0.6 ns | 1.34 ns, 0.21 ns | 007 |
| Clock slew at the typical corner | 150 ps | 235 ps at one partition flop (fixed in the flow since, not yet re-signed) | 007 |
| Hold buffers | under 2% of cell area | partition 0.41%, top 0.45% (flow report) | 007 |
| Static IR drop, partition share | 0.8% | 0.07% (functional load) | 007 |
| Static IR drop at 1.25 times the shift load | 2% | not run | open |
| DRC and LVS, partition | clean | clean | 007 |
| Coverage | 90% lines and branches | lines 96.8%, branches 93.3% | sign-off bench |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 15; partition passes | sign-off bench |
| Synthesized size | statement: 30,500 a partition, 16,000 top | 25,587 a partition, 11,793 top, 114,141 in all | 006 |

Sign-off excerpt of the partition (run 007):

```
PASS  slack        84 of 84 items passed
PASS  routing      6 of 6 items passed
PASS  drc          3 of 3 items passed
PASS  lvs          11 of 11 items passed
FAIL  clocks       16 of 20 items passed
FAIL  gatesim      19 of 22 items passed
SIGNOFF FAIL acq_part (not signed off): 26 passed; failed: gatesim, clocks, record
```

## Building and testing

The project needs the installed tools named in `tools/README.rst`, OpenROAD,
the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`,
which is the project's sign-off and is configured in `signoff/`.

- `make synth`, `make place`, `make final`: both levels through synthesis,
  detailed placement, and routing to GDS (`build/acq_part/`, `build/acq_top/`).
- `make bench`: the testbench runs in the simulator outside sign-off.
- `make check-floorplan`, `make check-scan`, `make scan-sim`: the project's own
  floorplan and scan checks, each run after a planted fault that it must reject.
- `make docs`: every document parses.
- Test command (what CI runs): `bash scripts/ci.sh`. It runs the model tests,
  `signoff run --only lock,design,bench,mutants` at both levels, the flow at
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
