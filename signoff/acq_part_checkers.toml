# The partition's configuration with the bench's checkers at the SRAM macros
# and partition pins, for its mutants. A release counts the bench proper
# alone, which this extra run would change, so it stays out of the
# partition's own configuration.
include = "signoff/acq_part.toml"
name = "acq_part_checkers"

[[extra_bench]]
top = "acq_tb"
files = [
  "rtl/acq_clock_mux.sv",
  "rtl/acq_lockup_latch.sv",
  "rtl/acq_sync.sv",
  "rtl/acq_reset_sync.sv",
  "rtl/acq_ring_node.sv",
  "rtl/acq_regfile.sv",
  "rtl/acq_cfg_cdc.sv",
  "rtl/acq_ring.sv",
  "rtl/acq_tap.sv",
  "rtl/acq_test.sv",
  "rtl/acq_top_bist.sv",
  "rtl/acq_smp_in.sv",
  "rtl/acq_smp_buf.sv",
  "rtl/acq_seq.sv",
  "rtl/acq_code.sv",
  "rtl/acq_bcast.sv",
  "rtl/acq_peak.sv",
  "rtl/acq_top.sv",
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
