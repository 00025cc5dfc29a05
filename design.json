{
  "top": "wgc",
  "files": [
    "rtl/wgc_pkg.sv",
    "rtl/wgc_clock_gate.sv",
    "rtl/wgc_sync.sv",
    "rtl/wgc_test_mux.sv",
    "rtl/wgc_reset_sync.sv",
    "rtl/wgc_sram_node.sv",
    "rtl/wgc_sram_bank.sv",
    "rtl/wgc_sram_shared.sv",
    "rtl/wgc_ingress.sv",
    "rtl/wgc_arrival.sv",
    "rtl/wgc_bank_queue.sv",
    "rtl/wgc_bank_burst.sv",
    "rtl/wgc_bank.sv",
    "rtl/wgc_launch_arbiter.sv",
    "rtl/wgc_launch_readout.sv",
    "rtl/wgc_launch_queue.sv",
    "rtl/wgc_launch.sv",
    "rtl/wgc_shared_input.sv",
    "rtl/wgc_ahb.sv",
    "rtl/wgc_config_link.sv",
    "rtl/wgc_config_trace.sv",
    "rtl/wgc_config.sv",
    "rtl/wgc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wgc_tb",
    "files": [
      "model/wgc_model_pkg.sv",
      "tb/wgc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single_node +seed=2",
      "+test=latency +seed=3",
      "+test=backpressure +seed=4",
      "+test=broadcast +seed=5",
      "+test=table_write +seed=6",
      "+test=age_partial +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fabric +seed=9",
      "+test=reset_both +seed=10",
      "+test=reset_random +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wgc_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wgc/setup.tcl",
    "sdc": [
      "constraints/wgc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
