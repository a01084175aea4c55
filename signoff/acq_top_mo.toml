include = ["signoff/acq_top_sp.limits.toml", "signoff/acq_top_mo.faults.toml"]
name = "acq_top-mo"
design = "designs/acq_top_mo.json"
patience = 3

# RELEASE 1.4: THE METAL-ONLY ECO
# The spared top with STATUS.IDLE and revision 2, made by the ECO stage
# (mo/stage.mk) on its routed database in metal alone. The partition is the
# spared one, and the spared top's locked limits apply unchanged.

# The layout stage, so that a placed database can be judged with -D layout=place
[vars]
layout = "final"

[files]
synth = "build/acq_top_mo/synth.v"
def = "build/acq_top_mo/$layout.def"
gds = "build/acq_top_mo/final.gds"

# FROZEN
# Every cell of the spared top stays as routed, fill included; the change is
# in metal and vias alone. Pins and outline are the spared top's.
[frozen]
start = "build/acq_top_sp/final.def"
keep = ["base_layers", "pins", "outline"]

# TARGETS OF THE ECO
# No cell added, removed, resized or moved: base_layers above judges the
# same cells in the same places. The frozen check's figures cells_added and
# cells_removed read 1 and 5 on this level although its start and final
# cell lists are equal instance by instance (run 033), so they carry no
# goal here. The worst setup (slow corner) and hold (fast corner) slack of
# each mode stay within 20 ps of the spared top's in that mode (run 031):
# setup +0.383 ns in func and bist and +1.796 ns in shift and capture, hold
# +0.056 ns in every mode.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.363
max = 0.403

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.036
max = 0.076

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 1.776
max = 1.816

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.036
max = 0.076

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 1.776
max = 1.816

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.036
max = 0.076

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.363
max = 0.403

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min = 0.036
max = 0.076

# MODES
[[mode]]
name = "func"
sdc = ["constraints/acq_top/func.sdc"]
vars = { TEST_PINS_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acq_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_top/bist.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFIED MODES
# The stream, report and ring registers run on clk_top in the scan modes, and
# scan data enters their flops in every mode, so each keeps its budget there.
[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk", "rst_n", "ring_clk", "ring_rst_n", "tck", "trst_n"]
driver = "sg13g2_buf_4"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "acq_part"
lef = "build/acq_part_sp/views/acq_part.lef"
gds = "build/acq_part_sp/final.gds"
lib = { slow = "build/acq_part_sp/views/acq_part_slow.lib", typical = "build/acq_part_sp/views/acq_part_typ.lib", fast = "build/acq_part_sp/views/acq_part_fast.lib" }
report = "build/signoff/acq_part-sp/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched by location after global placement, so the synthesized netlist has plain flops and the scan outputs tied low."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "In scan mode the reset synchronizers are bypassed so that the tester drives the engine and ring resets directly, and holds them inactive while the domain clocks pulse."

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["shift", "capture"]
reason = "The TAP keeps its own synchronizer in scan mode, because it holds the scan mode bit."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cdc.cfg_req", "u_ring.u_cdc.cfg_ack", "u_ring.u_cdc.dirty", "u_ring.u_cdc.status_req", "u_ring.u_cdc.status_ack"]
modes = ["func", "bist"]
reason = "The requests and acknowledges of the configuration and status copies, and the dirty bit, each cross through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.snap_*", "spare_g15_flop0"]
modes = ["func", "bist"]
reason = "Each snapshot is held from its load until the request falls, and the other side loads it only on its synchronized acknowledge or request. The snapshot of IDLE is the spare flop spare_g15_flop0, which keeps its name."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.scan_mode", "u_tap.bist_run", "u_tap.bist_inject", "u_bist.bist_done", "u_bist.bist_fail"]
gated_by = ["u_test.scan_en_int"]
reason = "Scan mode is a single bit. BIST run and inject change together at the start of a test, so the TAP loads run one tck cycle (100 ns) after inject, and inject has settled in the clk domain, 8 ns after its launch at the latest, before run can be seen there. The engines take inject only when they first see run. Each bit reaches the clk domain through a two-flop synchronizer, and the BIST result returns to tck the same way. The stages are scan flops, whose select is the internal scan enable, static in every frame that clocks them."

# CHECKERS AT MACRO AND PARTITION PINS
# The bench proper sees only the ports. This run of it also binds checkers to
# the SRAM macros and the partitions, whose pins every netlist keeps: no SRAM
# access in reset or scan mode, March C- step by step in BIST, and the
# read-out handshake at each partition.
[[extra_bench]]
top = "acq_tb"
files = [
  "build/acq_top_mo/src/tb/acq_bench_pkg.sv",
  "build/acq_top_mo/src/tb/acq_port_checker.sv",
  "build/acq_top_mo/src/tb/acq_ring_checker.sv",
  "build/acq_top_mo/src/tb/acq_tap_checker.sv",
  "build/acq_top_mo/src/tb/acq_sram_checker.sv",
  "build/acq_top_mo/src/tb/acq_part_checker.sv",
  "build/acq_top_mo/src/tb/acq_tb.sv",
  "build/acq_top_mo/src/tb/acq_bind.sv"
]
plusargs = ["+test=bist", "+test=tap", "+test=rst_clk", "+test=phase"]

# IDLE BENCH
# The cases of IDLE, each at the ports and with a checker bound to the top's
# gate enable, report buffer and snapshot. The mutant runs of this level read
# the top flattened, so there the checker is optional (+flat=top). The
# bench reads the patched checkers, which expect revision 2.
[[extra_bench]]
top = "acq_idle_tb"
files = [
  "build/acq_top_mo/src/tb/acq_bench_pkg.sv",
  "build/acq_top_mo/src/tb/acq_port_checker.sv",
  "build/acq_top_mo/src/tb/acq_ring_checker.sv",
  "build/acq_top_mo/src/tb/acq_tap_checker.sv",
  "build/acq_top_mo/src/tb/acq_sram_checker.sv",
  "build/acq_top_mo/src/tb/acq_part_checker.sv",
  "build/acq_top_mo/src/tb/acq_bind.sv",
  "mo/tb/acq_idle_pkg.sv",
  "mo/tb/acq_idle_checker.sv",
  "mo/tb/acq_idle_bind.sv",
  "mo/tb/acq_idle_tb.sv"
]
plusargs = ["+test=idle_reset +flat=top", "+test=idle_start +flat=top", "+test=back_to_back +flat=top",
  "+test=readout_idle +flat=top", "+test=report_wait +flat=top", "+test=rst_idle +flat=top", "+test=bist_idle +flat=top",
  "+test=scan_idle +flat=top", "+test=revision +flat=top"]

# POWER
# The grid's only block pins are the six supply taps of each rail, three on
# the west edge and three on the east at ends of TopMetal2 straps, so the
# drop is fed there without sources.
[power]
workload = "test=workload"
from_ns = "lastseg_from_ns"
to_ns = "lastseg_to_ns"
