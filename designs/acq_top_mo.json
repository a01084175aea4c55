{
  "top": "acq_top",
  "files": [
    "build/acq_top_mo/src/rtl/acq_pkg.sv",
    "build/acq_top_mo/src/rtl/acq_revision_bit.sv",
    "build/acq_top_mo/src/rtl/acq_clock_gate.sv",
    "build/acq_top_mo/src/rtl/acq_sram_256x32.sv",
    "build/acq_top_mo/src/rtl/acq_sram_512x64.sv",
    "build/acq_top_mo/src/rtl/acq_mbist.sv",
    "build/acq_top_mo/src/rtl/acq_part_ctl.sv",
    "build/acq_top_mo/src/rtl/acq_nco.sv",
    "build/acq_top_mo/src/rtl/acq_pmf.sv",
    "build/acq_top_mo/src/rtl/acq_coh.sv",
    "build/acq_top_mo/src/rtl/acq_diff.sv",
    "build/acq_top_mo/src/rtl/acq_part_bist.sv",
    "build/acq_top_mo/src/rtl/acq_part.sv",
    "build/acq_top_mo/src/rtl/acq_clock_mux.sv",
    "build/acq_top_mo/src/rtl/acq_lockup_latch.sv",
    "build/acq_top_mo/src/rtl/acq_sync.sv",
    "build/acq_top_mo/src/rtl/acq_reset_sync.sv",
    "build/acq_top_mo/src/rtl/acq_ring_node.sv",
    "build/acq_top_mo/src/rtl/acq_regfile.sv",
    "build/acq_top_mo/src/rtl/acq_cfg_cdc.sv",
    "build/acq_top_mo/src/rtl/acq_ring.sv",
    "build/acq_top_mo/src/rtl/acq_tap.sv",
    "build/acq_top_mo/src/rtl/acq_test.sv",
    "build/acq_top_mo/src/rtl/acq_top_bist.sv",
    "build/acq_top_mo/src/rtl/acq_smp_in.sv",
    "build/acq_top_mo/src/rtl/acq_smp_buf.sv",
    "build/acq_top_mo/src/rtl/acq_seq.sv",
    "build/acq_top_mo/src/rtl/acq_code.sv",
    "build/acq_top_mo/src/rtl/acq_bcast.sv",
    "build/acq_top_mo/src/rtl/acq_peak.sv",
    "build/acq_top_mo/src/rtl/acq_top.sv"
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
      "build/acq_top_mo/src/tb/acq_bench_pkg.sv",
      "build/acq_top_mo/src/tb/acq_port_checker.sv",
      "build/acq_top_mo/src/tb/acq_ring_checker.sv",
      "build/acq_top_mo/src/tb/acq_tap_checker.sv",
      "build/acq_top_mo/src/tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/acq_top_mo/src/tests/cases"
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
  "model": "build/acq_top_mo/src/model/acq_model.py",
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
