{
  "top": "tinos_cpe",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_clock_mux.sv",
    "rtl/cpe_sync.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe_rf_128x64.sv",
    "rtl/cpe_ram_256x64.sv",
    "rtl/cpe_mbist_engine.sv",
    "rtl/slice_evq.sv",
    "rtl/slice_ctx_pipe.sv",
    "rtl/slice_admit.sv",
    "rtl/slice_free.sv",
    "rtl/cpe_slice.sv",
    "rtl/cpe_pool_arbiter.sv",
    "rtl/cpe_pool_excess.sv",
    "rtl/cpe_pool_free_queue.sv",
    "rtl/cpe_pool_freelist.sv",
    "rtl/cpe_pool_held.sv",
    "rtl/cpe_pool_ledger.sv",
    "rtl/cpe_pool.sv",
    "rtl/cpe_ingress.sv",
    "rtl/cpe_egress.sv",
    "rtl/cpe_tck_if.sv",
    "rtl/cpe_mbist_ctrl.sv",
    "rtl/tinos_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tck_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "model/cpe_model_pkg.sv",
      "tb/cpe_ports.sv",
      "tb/cpe_bench_pkg.sv",
      "tb/tinos_cpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slice_alone",
      "+test=bist",
      "+test=core_reset",
      "+test=test_resets",
      "+test=pool_limits",
      "+test=parity",
      "+test=forwarding",
      "+test=deferral",
      "+test=early_arrival",
      "+test=config",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "cpe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tinos_cpe_1g/config.tcl",
    "sdc": [
      "constraints/tinos_cpe_1g.func.sdc"
    ]
  },
  "goal": {
    "figure": "events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
