{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_sram_512x64.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_part_ctl.sv",
    "rtl/acq_nco.sv",
    "rtl/acq_pmf.sv",
    "rtl/acq_coh.sv",
    "rtl/acq_diff.sv",
    "rtl/acq_part_bist.sv",
    "rtl/acq_part.sv",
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
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_bench_pkg.sv",
      "tb/acq_port_checker.sv",
      "tb/acq_ring_checker.sv",
      "tb/acq_tap_checker.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=stall",
      "+test=rst_clk",
      "+test=rst_ring",
      "+test=rst_all",
      "+test=ring",
      "+test=tap",
      "+test=bist",
      "+test=saturate",
      "+test=dwell_gap",
      "+test=commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "acq_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/acq_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
