{
  "top": "typhoon_cst",
  "files": [
    "rtl/typhoon_pkg.sv",
    "rtl/bank_tracker.sv",
    "rtl/ca_capture.sv",
    "rtl/ca_decoder.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/engine_port.sv",
    "rtl/idle_predictor.sv",
    "rtl/mr_image.sv",
    "rtl/rank_state.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/typhoon_cst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ca_clk_a",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ca_clk_b",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ca_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ca_b_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "typhoon_cst_tb",
    "files": [
      "tb/typhoon_ref_pkg.sv",
      "tb/typhoon_cst_if.sv",
      "tb/typhoon_cst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +phase_a=0.1 +phase_b=0.5 +wander_ns=0.15",
      "+test=phases +phase_a=0.9 +phase_b=0.0 +wander_ns=0.3 +seed=2",
      "+test=latency",
      "+test=reset_core +seed=3",
      "+test=reset_ca +phase_a=0.3 +phase_b=0.7 +seed=4",
      "+test=drift",
      "+test=starts +seed=5",
      "+test=predict +seed=6",
      "+test=wrap",
      "+test=refresh",
      "+test=mrw +seed=7",
      "+test=scan +phase_a=0.3 +phase_b=0.8 +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/typhoon_ref_pkg.sv",
  "macros": [
    "macros/fakeregfile_64x64.sv",
    "macros/fakeram_256x64.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
