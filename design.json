{
  "top": "kasai_exa",
  "files": [
    "rtl/exa_pkg.sv",
    "rtl/exa_sram_256x64.sv",
    "rtl/exa_sram_256x128.sv",
    "rtl/exa_clock_gate.sv",
    "rtl/exa_sync.sv",
    "rtl/exa_reset_sync.sv",
    "rtl/exa_valid_map.sv",
    "rtl/exa_ctx_cache.sv",
    "rtl/exa_pipe_queue.sv",
    "rtl/exa_cleanup_queue.sv",
    "rtl/exa_pipe.sv",
    "rtl/exa_slot_in.sv",
    "rtl/exa_steer.sv",
    "rtl/exa_aging.sv",
    "rtl/exa_merge.sv",
    "rtl/exa_config.sv",
    "rtl/exa_timebase.sv",
    "rtl/exa_time_sync.sv",
    "rtl/kasai_exa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ts_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kasai_exa_tb",
    "files": [
      "tb/exa_ref_model.sv",
      "tb/exa_traffic.sv",
      "tb/kasai_exa_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=forwarding +seed=3",
      "+test=allocation +seed=4",
      "+test=ev_ready +seed=5",
      "+test=storm +seed=6",
      "+test=core_reset +seed=7",
      "+test=ts_reset +seed=8",
      "+test=both_resets,config +seed=9",
      "+test=aging +seed=11",
      "+test=interleaved +seed=12",
      "+test=cleanup +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/exa_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kasai_exa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
