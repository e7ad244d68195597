{
  "top": "sifaka_dir",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/dir_slice.sv",
    "rtl/dir_input_queue.sv",
    "rtl/dir_replay_queue.sv",
    "rtl/dir_lookup.sv",
    "rtl/dir_forward_table.sv",
    "rtl/dir_recall_buffer.sv",
    "rtl/dir_response_tracker.sv",
    "rtl/dir_ecc_encode.sv",
    "rtl/dir_ecc_decode.sv",
    "rtl/dir_sharer_update.sv",
    "rtl/dir_victim_select.sv",
    "rtl/dir_multicast.sv",
    "rtl/dir_sram.sv",
    "rtl/dir_clock_gate.sv",
    "rtl/sifaka_dir.sv",
    "rtl/dir_spine.sv",
    "rtl/dir_request_fanout.sv",
    "rtl/dir_response_merge.sv",
    "rtl/dir_invalidation_arbiter.sv",
    "rtl/dir_ack_fanin.sv",
    "rtl/dir_mid_station.sv",
    "rtl/dir_error_counters.sv",
    "rtl/dir_spine_queue.sv",
    "rtl/dir_round_robin.sv",
    "rtl/dir_sync.sv",
    "rtl/dir_apb.sv",
    "rtl/dir_apb_crossing.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sifaka_dir_tb",
    "files": [
      "tb/dir_bench_pkg.sv",
      "tb/dir_model_pkg.sv",
      "tb/dir_scoreboard_pkg.sv",
      "tb/dir_agent_model.sv",
      "tb/dir_apb_driver.sv",
      "tb/dir_request_driver.sv",
      "tb/dir_reset_monitor.sv",
      "tb/dir_response_monitor.sv",
      "tb/sifaka_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload",
      "+test=same_set",
      "+test=recall",
      "+test=coarse",
      "+test=ecc",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=single_slice",
      "+test=random +seed=1"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "dir_slice"
  ],
  "flow": {
    "config": "flow/sifaka_dir/config.mk",
    "sdc": [
      "constraints/sifaka_dir.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "tb/dir_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
