include = "signoff/acq_part_sp.limits.toml"
name = "acq_part-sp"
design = "designs/acq_part_sp.json"

# RELEASE 1.4
# The gated partition of release 1.3 built again with spare groups in its
# own folder. Its modes, constraints and port budgets are release 1.1's.

# The layout stage, so that a placed database can be judged with -D layout=place
[vars]
layout = "final"

[files]
synth = "build/acq_part_sp/synth.v"
def = "build/acq_part_sp/$layout.def"
gds = "build/acq_part_sp/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/acq_part/func.sdc"]
vars = { TEST_PINS_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acq_part/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_part/bist.sdc"]

# PORT BUDGETS
# The top's share of each path across the partition's edge, derived from the
# top's floorplan in the constraints notes.
[[timing.port]]
name = ["seg_*", "cfg_*", "pk_*", "bist_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["clk", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched by location after global placement, so the synthesized netlist has plain flops and the scan outputs tied low."

# GATING BENCH
# The cases of the gating, each started from idle, with a checker bound to
# the gated clocks of the top. It reads the gated RTL, so the netlists are
# judged by the locked bench alone. The top's sources come first, as in the
# design's own bench.
[[extra_bench]]
top = "acq_gate_tb"
files = [
  "build/acq_top_sp/src/rtl/acq_revision_bit.sv",
  "build/acq_top_sp/src/rtl/acq_clock_mux.sv",
  "build/acq_top_sp/src/rtl/acq_lockup_latch.sv",
  "build/acq_top_sp/src/rtl/acq_sync.sv",
  "build/acq_top_sp/src/rtl/acq_reset_sync.sv",
  "build/acq_top_sp/src/rtl/acq_ring_node.sv",
  "build/acq_top_sp/src/rtl/acq_regfile.sv",
  "build/acq_top_sp/src/rtl/acq_cfg_cdc.sv",
  "build/acq_top_sp/src/rtl/acq_ring.sv",
  "build/acq_top_sp/src/rtl/acq_tap.sv",
  "build/acq_top_sp/src/rtl/acq_test.sv",
  "build/acq_top_sp/src/rtl/acq_top_bist.sv",
  "build/acq_top_sp/src/rtl/acq_smp_in.sv",
  "build/acq_top_sp/src/rtl/acq_smp_buf.sv",
  "build/acq_top_sp/src/rtl/acq_seq.sv",
  "build/acq_top_sp/src/rtl/acq_code.sv",
  "build/acq_top_sp/src/rtl/acq_bcast.sv",
  "build/acq_top_sp/src/rtl/acq_peak.sv",
  "build/acq_top_sp/src/rtl/acq_top.sv",
  "build/acq_top_eco/src/tb/acq_bench_pkg.sv",
  "build/acq_top_eco/src/tb/acq_port_checker.sv",
  "build/acq_top_eco/src/tb/acq_ring_checker.sv",
  "build/acq_top_eco/src/tb/acq_tap_checker.sv",
  "build/acq_top_eco/src/tb/acq_sram_checker.sv",
  "build/acq_top_eco/src/tb/acq_part_checker.sv",
  "build/acq_top_eco/src/tb/acq_bind.sv",
  "lp/tb/acq_gate_pkg.sv",
  "lp/tb/acq_gate_checker.sv",
  "lp/tb/acq_gate_bind.sv",
  "lp/tb/acq_gate_tb.sv"
]
plusargs = ["+test=idle_start", "+test=back_to_back", "+test=commit_idle", "+test=stall_idle", "+test=rst_idle",
  "+test=bist_twice", "+test=trst_bist", "+test=scan_idle"]

# ENGINE, ENABLE AND DRAIN CHECKERS
# Checkers bound to each March C- engine, to the partition's pin registers
# and to the partitions' clock gates: an engine's own fail bit with inject,
# the enables of the partition's pin registers in a reset, and the 16 idle
# cycles before a partition's clock stops. The mutant runs read the level
# flattened, where the checkers are optional (+flat=partition).
[[extra_bench]]
top = "acq_spare_tb"
files = [
  "build/acq_top_sp/src/rtl/acq_revision_bit.sv",
  "build/acq_top_sp/src/rtl/acq_clock_mux.sv",
  "build/acq_top_sp/src/rtl/acq_lockup_latch.sv",
  "build/acq_top_sp/src/rtl/acq_sync.sv",
  "build/acq_top_sp/src/rtl/acq_reset_sync.sv",
  "build/acq_top_sp/src/rtl/acq_ring_node.sv",
  "build/acq_top_sp/src/rtl/acq_regfile.sv",
  "build/acq_top_sp/src/rtl/acq_cfg_cdc.sv",
  "build/acq_top_sp/src/rtl/acq_ring.sv",
  "build/acq_top_sp/src/rtl/acq_tap.sv",
  "build/acq_top_sp/src/rtl/acq_test.sv",
  "build/acq_top_sp/src/rtl/acq_top_bist.sv",
  "build/acq_top_sp/src/rtl/acq_smp_in.sv",
  "build/acq_top_sp/src/rtl/acq_smp_buf.sv",
  "build/acq_top_sp/src/rtl/acq_seq.sv",
  "build/acq_top_sp/src/rtl/acq_code.sv",
  "build/acq_top_sp/src/rtl/acq_bcast.sv",
  "build/acq_top_sp/src/rtl/acq_peak.sv",
  "build/acq_top_sp/src/rtl/acq_top.sv",
  "build/acq_top_eco/src/tb/acq_bench_pkg.sv",
  "build/acq_top_eco/src/tb/acq_port_checker.sv",
  "build/acq_top_eco/src/tb/acq_ring_checker.sv",
  "build/acq_top_eco/src/tb/acq_tap_checker.sv",
  "build/acq_top_eco/src/tb/acq_sram_checker.sv",
  "build/acq_top_eco/src/tb/acq_part_checker.sv",
  "build/acq_top_eco/src/tb/acq_bind.sv",
  "sp/tb/acq_spare_pkg.sv",
  "sp/tb/acq_engine_checker.sv",
  "sp/tb/acq_enable_checker.sv",
  "sp/tb/acq_drain_checker.sv",
  "sp/tb/acq_spare_bind.sv",
  "sp/tb/acq_spare_tb.sv"
]
plusargs = ["+test=bist_inject +flat=partition", "+test=rst_sweep +flat=partition", "+test=drain +flat=partition"]

# POWER
[power]
workload = "test=workload"
from_ns = "lastseg_from_ns"
to_ns = "lastseg_to_ns"
