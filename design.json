{
  "top": "act_tracker",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_group.sv",
    "rtl/sram_row.sv",
    "rtl/act_intake.sv",
    "rtl/group_pipe.sv",
    "rtl/row_cache.sv",
    "rtl/miss_unit.sv",
    "rtl/mitig_queue.sv",
    "rtl/subchannel.sv",
    "rtl/table_port.sv",
    "rtl/window_ctrl.sv",
    "rtl/event_counters.sv",
    "rtl/cfg_cdc.sv",
    "rtl/ahb_regs.sv",
    "rtl/act_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "act_tracker_tb",
    "files": [
      "model/ref/act_ref_model.sv",
      "tb/act_tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hit_latency,spacing",
      "+test=splits,starved_macro",
      "+test=registers,first_transfer",
      "+test=mc_reset,core_in_reset",
      "+test=ctrl_after_reset",
      "+test=h_reset,out_of_order",
      "+test=cross_channel,table_first,table_stall,victim_refresh",
      "+test=c1_join_cap,c2_held_head,queue_level,backpressure,held_fill_order",
      "+test=c3_victim_flight,c4_disable_owed,c5_request_rate",
      "+test=hammer_fill,window_slow",
      "+test=skewed,victim_cascade,table_stall_held"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ref/act_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throttle_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
