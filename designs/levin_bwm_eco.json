{
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/bwm_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_lane_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "top": "levin_bwm",
  "files": [
    "build/eco/src/rtl/bwm_pkg.sv",
    "build/eco/src/rtl/bwm_age_flags.sv",
    "build/eco/src/rtl/bwm_axi_slave.sv",
    "build/eco/src/rtl/bwm_broadcast_sequencer.sv",
    "build/eco/src/rtl/bwm_broadcast_stage.sv",
    "build/eco/src/rtl/bwm_bucket_loop.sv",
    "build/eco/src/rtl/bwm_clock_gate.sv",
    "build/eco/src/rtl/bwm_clock_reset.sv",
    "build/eco/src/rtl/bwm_config.sv",
    "build/eco/src/rtl/bwm_core_registers.sv",
    "build/eco/src/rtl/bwm_error_collect.sv",
    "build/eco/src/rtl/bwm_error_collector.sv",
    "build/eco/src/rtl/bwm_flow_match.sv",
    "build/eco/src/rtl/bwm_lane.sv",
    "build/eco/src/rtl/bwm_link_status.sv",
    "build/eco/src/rtl/bwm_mem_init.sv",
    "build/eco/src/rtl/bwm_memory_init.sv",
    "build/eco/src/rtl/bwm_parity_check.sv",
    "build/eco/src/rtl/bwm_parity_rail.sv",
    "build/eco/src/rtl/bwm_quadrant.sv",
    "build/eco/src/rtl/bwm_readback_stage.sv",
    "build/eco/src/rtl/bwm_recompute.sv",
    "build/eco/src/rtl/bwm_refill.sv",
    "build/eco/src/rtl/bwm_sram_128x64.sv",
    "build/eco/src/rtl/bwm_sram_256x128.sv",
    "build/eco/src/rtl/bwm_sram_256x64.sv",
    "build/eco/src/rtl/bwm_sram_64x64.sv",
    "build/eco/src/rtl/bwm_sync.sv",
    "build/eco/src/rtl/bwm_tagger.sv",
    "build/eco/src/rtl/bwm_throttle.sv",
    "build/eco/src/rtl/bwm_time_base.sv",
    "build/eco/src/rtl/bwm_two_rail_checker.sv",
    "build/eco/src/rtl/bwm_two_rail_tree.sv",
    "build/eco/src/rtl/levin_bwm.sv"
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "levin_bwm_tb",
    "files": [
      "build/eco/src/tb/bwm_model.sv",
      "build/eco/src/tb/bwm_tb_if.sv",
      "build/eco/src/tb/bwm_tb_pkg.sv",
      "build/eco/src/tb/levin_bwm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=epoch",
      "+test=config",
      "+test=parity",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_transfer",
      "+test=sublink_loss"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "bwm_quadrant"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/levin_bwm.func.sdc"
    ]
  }
}
