{
  "top": "act_tracker",
  "files": [
    "build/eco2/src/rtl/sync_cell.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sram_group.sv",
    "build/eco2/src/rtl/sram_row.sv",
    "build/eco2/src/rtl/act_intake.sv",
    "build/eco2/src/rtl/group_pipe.sv",
    "build/eco2/src/rtl/row_cache.sv",
    "build/eco2/src/rtl/miss_unit.sv",
    "build/eco2/src/rtl/mitig_queue.sv",
    "build/eco2/src/rtl/subchannel.sv",
    "build/eco2/src/rtl/table_port.sv",
    "build/eco2/src/rtl/window_ctrl.sv",
    "build/eco2/src/rtl/event_counters.sv",
    "build/eco2/src/rtl/cfg_cdc.sv",
    "build/eco2/src/rtl/ahb_regs.sv",
    "build/eco2/src/rtl/act_tracker.sv"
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
      "build/eco2/src/model/ref/act_ref_model.sv",
      "build/eco2/src/tb/act_tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hit_latency,spacing",
      "+test=splits,starved_macro",
      "+test=registers,first_transfer,hold_register",
      "+test=mc_reset,core_in_reset,ctrl_after_reset",
      "+test=h_reset,out_of_order",
      "+test=cross_channel,table_first,table_stall,victim_refresh",
      "+test=c1_join_cap,c2_held_head,queue_level,backpressure,held_fill_order,fill_write_full,write_stall",
      "+test=c3_victim_flight,c4_disable_owed,c5_request_rate,hold_trc_spacing",
      "+test=hammer_fill,window_slow,deferred_victim,fill_order,fill_retry",
      "+test=skewed,victim_cascade,table_stall_held,hold_timer",
      "+test=hold_7200 +grade_period_ns=1.111"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/ref/act_ref_model.sv",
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
