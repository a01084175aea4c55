include = "signoff/acq_top.limits.toml"
design = "design.json"
patience = 3

# The layout stage, so that a placed database can be judged with -D layout=place
[vars]
layout = "final"

[files]
synth = "build/acq_top/synth.v"
def = "build/acq_top/$layout.def"
gds = "build/acq_top/final.gds"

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
lef = "build/acq_part/views/acq_part.lef"
gds = "build/acq_part/final.gds"
lib = { slow = "build/acq_part/views/acq_part_slow.lib", typical = "build/acq_part/views/acq_part_typ.lib", fast = "build/acq_part/views/acq_part_fast.lib" }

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
from = ["u_ring.u_cdc.snap_*"]
modes = ["func", "bist"]
reason = "Each snapshot is held from its load until the request falls, and the other side loads it only on its synchronized acknowledge or request."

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
  "tb/acq_bench_pkg.sv",
  "tb/acq_port_checker.sv",
  "tb/acq_ring_checker.sv",
  "tb/acq_tap_checker.sv",
  "tb/acq_sram_checker.sv",
  "tb/acq_part_checker.sv",
  "tb/acq_tb.sv",
  "tb/acq_bind.sv"
]
plusargs = ["+test=bist", "+test=tap", "+test=rst_clk", "+test=phase"]

# CHECKS OF THE MENDS
# The locked bench with STATUS read through four dwell ends (rst_ring) and
# the documented scan entry (tap), from the copy that make bench-src writes.
[[extra_bench]]
top = "acq_tb"
files = [
  "build/bench/tb/acq_bench_pkg.sv",
  "build/bench/tb/acq_port_checker.sv",
  "build/bench/tb/acq_ring_checker.sv",
  "build/bench/tb/acq_tap_checker.sv",
  "build/bench/tb/acq_tb.sv"
]
plusargs = ["+test=rst_ring", "+test=tap"]

# POWER
# The grid's only block pins are the six supply taps of each rail, three on
# the west edge and three on the east at ends of TopMetal2 straps, so the
# drop is fed there without sources.
[power]
workload = "test=workload"
from_ns = "lastseg_from_ns"
to_ns = "lastseg_to_ns"
