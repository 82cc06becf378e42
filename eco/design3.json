{
  "top": "kasai_exa",
  "files": [
    "build/eco3/source/rtl/exa_pkg.sv",
    "build/eco3/source/rtl/exa_sram_256x64.sv",
    "build/eco3/source/rtl/exa_sram_256x128.sv",
    "build/eco3/source/rtl/exa_clock_gate.sv",
    "build/eco3/source/rtl/exa_sync.sv",
    "build/eco3/source/rtl/exa_reset_sync.sv",
    "build/eco3/source/rtl/exa_valid_map.sv",
    "build/eco3/source/rtl/exa_ctx_cache.sv",
    "build/eco3/source/rtl/exa_pipe_queue.sv",
    "build/eco3/source/rtl/exa_cleanup_queue.sv",
    "build/eco3/source/rtl/exa_own_entry.sv",
    "build/eco3/source/rtl/exa_pipe.sv",
    "build/eco3/source/rtl/exa_slot_in.sv",
    "build/eco3/source/rtl/exa_steer.sv",
    "build/eco3/source/rtl/exa_aging.sv",
    "build/eco3/source/rtl/exa_merge.sv",
    "build/eco3/source/rtl/exa_config.sv",
    "build/eco3/source/rtl/exa_timebase.sv",
    "build/eco3/source/rtl/exa_time_sync.sv",
    "build/eco3/source/rtl/kasai_exa.sv"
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
      "build/eco3/source/tb/exa_ref_model.sv",
      "build/eco3/source/tb/exa_traffic.sv",
      "build/eco3/source/tb/kasai_exa_tb.sv"
    ],
    "inc": [
      "build/eco3/source/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=forwarding +seed=3",
      "+test=allocation,takeover +seed=4",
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
  "model": "build/eco3/source/tb/exa_ref_model.sv",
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
