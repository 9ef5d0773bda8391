{
  "top": "horntail",
  "files": [
    "rtl/hts_pkg.sv",
    "rtl/hts_clock_gate.sv",
    "rtl/hts_sram.sv",
    "rtl/hts_way_group.sv",
    "rtl/hts_occupancy.sv",
    "rtl/hts_ingress_queue.sv",
    "rtl/hts_deferred_store.sv",
    "rtl/hts_victim_select.sv",
    "rtl/hts_lookup_merge.sv",
    "rtl/hts_parity_recovery.sv",
    "rtl/hts_sleep_controller.sv",
    "rtl/hts_bank.sv",
    "rtl/hts_invalidate_queue.sv",
    "rtl/hts_invalidate_channel.sv",
    "rtl/horntail_slice.sv",
    "rtl/hts_sync_bit.sv",
    "rtl/hts_reset_mux.sv",
    "rtl/hts_reset_sync.sv",
    "rtl/hts_reset_tree.sv",
    "rtl/hts_port_ingress.sv",
    "rtl/hts_lane_arbiter.sv",
    "rtl/hts_crossbar.sv",
    "rtl/hts_result_merge.sv",
    "rtl/hts_invalidate_port.sv",
    "rtl/hts_event_counter.sv",
    "rtl/hts_register_fabric.sv",
    "rtl/hts_register_core.sv",
    "rtl/hts_register_block.sv",
    "rtl/hts_mbist_controller.sv",
    "rtl/hts_wake_predictor.sv",
    "rtl/horntail.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ahb_clk",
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
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "horntail_tb",
    "files": [
      "tb/hts_fault_pkg.sv",
      "model/hts_model_pkg.sv",
      "tb/hts_scoreboard_pkg.sv",
      "tb/hts_ahb_master.sv",
      "tb/hts_invalidate_receiver.sv",
      "tb/horntail_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=random +seed=2 +sleep",
      "+test=races +seed=3",
      "+test=sleep",
      "+test=parity",
      "+test=credits",
      "+test=registers",
      "+test=mbist",
      "+test=resets",
      "+test=latency",
      "+test=virus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hts_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "horntail_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/horntail/config.mk",
    "sdc": [
      "constraints/horntail_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
