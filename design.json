{
  "top": "hawkbit_pqe",
  "files": [
    "rtl/pqe_pkg.sv",
    "rtl/pqe_sync.sv",
    "rtl/pqe_reset_sync.sv",
    "rtl/pqe_clock_gate.sv",
    "rtl/pqe_sram_1r1w.sv",
    "rtl/pqe_apb_bridge.sv",
    "rtl/pqe_regs.sv",
    "rtl/pqe_axis_in.sv",
    "rtl/pqe_seq.sv",
    "rtl/pqe_upscale_v.sv",
    "rtl/pqe_upscale_h.sv",
    "rtl/pqe_pyramid.sv",
    "rtl/pqe_haar.sv",
    "rtl/pqe_blocksum.sv",
    "rtl/pqe_window.sv",
    "rtl/pqe_recip.sv",
    "rtl/pqe_eval.sv",
    "rtl/pqe_log2.sv",
    "rtl/pqe_pool.sv",
    "rtl/pqe_score_out.sv",
    "rtl/hawkbit_pqe.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawkbit_pqe_tb",
    "files": [
      "tb/pqe_tb_pkg.sv",
      "tb/pqe_stream_driver.sv",
      "tb/pqe_axis_assert.sv",
      "tb/pqe_apb_assert.sv",
      "tb/hawkbit_pqe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=ratios +seed=3",
      "+test=ratio_min +seed=4",
      "+test=geometry +seed=5",
      "+test=detail +seed=6",
      "+test=malformed +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_min +seed=10",
      "+test=apb +seed=11",
      "+test=reset_min +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqe_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hawkbit_pqe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_score_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
