include = ["signoff/acq_top.limits.toml", "signoff/acq_top_eco.faults.toml"]
name = "acq_top-$variant"
design = "designs/acq_top_eco.json"
patience = 3

# RELEASE 1.1
# The top of release 1.0 with the settings set in each report's entry words,
# changed by the ECO stage on 1.0's routed top (eco/eco.mk). The partition is
# 1.0's, and the top's locked limits apply unchanged.
[vars]
variant = "eco"

[files]
synth = "build/acq_top_eco/synth.v"
def = "build/acq_top_eco/final.def"
gds = "build/acq_top_eco/final.gds"

# FROZEN
# Everything but the ECO's own cells is 1.0's routed top as make builds it.
# The clock tree gains the eight new flops and the one new leaf buffer that
# clocks them, because every leaf of the top's tree near them already drives
# 8 sinks, the kit's fanout limit. Placement loses only the gates of the old
# cone of rpt_data[31:28], which nothing reads once the entry words carry the
# report set there.
[frozen]
start = "build/acq_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_peak.report_set[0]$_DFFE_PN0P_",
  "u_peak.report_set[1]$_DFFE_PN0P_",
  "u_peak.report_set[2]$_DFFE_PN0P_",
  "u_peak.report_set[3]$_DFFE_PN0P_",
  "u_seq.read_set[0]$_DFFE_PN0P_",
  "u_seq.read_set[1]$_DFFE_PN0P_",
  "u_seq.read_set[2]$_DFFE_PN0P_",
  "u_seq.read_set[3]$_DFFE_PN0P_",
  "eco_clkbuf_leaf",
  "u_peak._07030_",
  "u_peak._07031_",
  "u_peak._07032_",
  "u_peak._07033_",
  "u_peak._07034_",
  "u_peak._07035_",
  "u_peak._07036_",
  "u_peak._07037_",
  "u_peak._07038_",
  "u_peak._07040_",
  "u_peak._07041_",
  "u_peak._07042_",
  "u_peak._07043_",
  "u_peak._07044_",
  "u_peak._07045_",
  "u_peak._07046_",
  "u_peak._07047_",
  "u_peak._07048_",
  "u_peak._07049_",
  "u_peak._07050_",
  "u_peak._07051_",
  "u_peak._07052_",
  "u_peak._07053_",
  "u_peak._07054_",
  "u_peak._07055_",
  "u_peak._07056_",
  "u_peak._07057_",
  "u_peak._07058_",
  "u_peak._07059_",
]
reason = "The eight flops are the pending read-out set (u_seq.read_set) and the report set (u_peak.report_set) of release 1.1, on the top's clock, and eco_clkbuf_leaf is their leaf buffer off branch clknet_6_28__f__0836_, since no leaf within reach had room for a ninth sink. The u_peak gates are the dead cone of the entry words' bits 31 to 28, swept by the ECO stage."

# TARGETS OF THE ECO
# At most 150 cells added, hold and leaf buffers included, and no start cell
# moved. The worst setup slack (slow corner) and hold slack (fast corner) of
# each mode stay within 20 ps of release 1.0's top in that mode, run 018: setup
# +0.360 ns in func and bist and +1.182 ns in shift and capture, hold +0.069 ns
# in func and bist and +0.105 ns in shift and capture.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.340
max = 0.380

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.049
max = 0.089

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 1.162
max = 1.202

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.085
max = 0.125

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 1.162
max = 1.202

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.085
max = 0.125

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.340
max = 0.380

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min = 0.049
max = 0.089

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
  "build/acq_top_eco/src/tb/acq_bench_pkg.sv",
  "build/acq_top_eco/src/tb/acq_port_checker.sv",
  "build/acq_top_eco/src/tb/acq_ring_checker.sv",
  "build/acq_top_eco/src/tb/acq_tap_checker.sv",
  "build/acq_top_eco/src/tb/acq_sram_checker.sv",
  "build/acq_top_eco/src/tb/acq_part_checker.sv",
  "build/acq_top_eco/src/tb/acq_tb.sv",
  "build/acq_top_eco/src/tb/acq_bind.sv"
]
plusargs = ["+test=bist", "+test=tap", "+test=rst_clk", "+test=phase"]

# POWER
# The grid's only block pins are the six supply taps of each rail, three on
# the west edge and three on the east at ends of TopMetal2 straps, so the
# drop is fed there without sources.
[power]
workload = "test=workload"
from_ns = "lastseg_from_ns"
to_ns = "lastseg_to_ns"
