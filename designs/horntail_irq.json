{
  "top": "horntail",
  "files": [
    "build/eco_irq/src/rtl/hts_pkg.sv",
    "build/eco_irq/src/rtl/hts_clock_gate.sv",
    "build/eco_irq/src/rtl/hts_sram.sv",
    "build/eco_irq/src/rtl/hts_way_group.sv",
    "build/eco_irq/src/rtl/hts_occupancy.sv",
    "build/eco_irq/src/rtl/hts_ingress_queue.sv",
    "build/eco_irq/src/rtl/hts_deferred_store.sv",
    "build/eco_irq/src/rtl/hts_victim_select.sv",
    "build/eco_irq/src/rtl/hts_lookup_merge.sv",
    "build/eco_irq/src/rtl/hts_parity_recovery.sv",
    "build/eco_irq/src/rtl/hts_sleep_controller.sv",
    "build/eco_irq/src/rtl/hts_bank.sv",
    "build/eco_irq/src/rtl/hts_invalidate_queue.sv",
    "build/eco_irq/src/rtl/hts_invalidate_channel.sv",
    "build/eco_irq/src/rtl/horntail_slice.sv",
    "build/eco_irq/src/rtl/hts_sync_bit.sv",
    "build/eco_irq/src/rtl/hts_reset_mux.sv",
    "build/eco_irq/src/rtl/hts_reset_sync.sv",
    "build/eco_irq/src/rtl/hts_reset_tree.sv",
    "build/eco_irq/src/rtl/hts_port_ingress.sv",
    "build/eco_irq/src/rtl/hts_lane_arbiter.sv",
    "build/eco_irq/src/rtl/hts_crossbar.sv",
    "build/eco_irq/src/rtl/hts_result_merge.sv",
    "build/eco_irq/src/rtl/hts_invalidate_port.sv",
    "build/eco_irq/src/rtl/hts_event_counter.sv",
    "build/eco_irq/src/rtl/hts_register_fabric.sv",
    "build/eco_irq/src/rtl/hts_register_core.sv",
    "build/eco_irq/src/rtl/hts_register_block.sv",
    "build/eco_irq/src/rtl/hts_mbist_controller.sv",
    "build/eco_irq/src/rtl/hts_wake_predictor.sv",
    "build/eco_irq/src/rtl/horntail.sv"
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
      "build/eco_irq/src/tb/hts_fault_pkg.sv",
      "build/eco_irq/src/model/hts_model_pkg.sv",
      "build/eco_irq/src/tb/hts_scoreboard_pkg.sv",
      "build/eco_irq/src/tb/hts_ahb_master.sv",
      "build/eco_irq/src/tb/hts_invalidate_receiver.sv",
      "build/eco_irq/src/tb/horntail_tb.sv"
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
      "+test=registers,irq",
      "+test=mbist",
      "+test=resets",
      "+test=latency",
      "+test=virus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_irq/src/model/hts_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "horntail_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/horntail/config.mk",
    "sdc": [
      "build/eco_irq/src/constraints/horntail_func.sdc"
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
