{
  "top": "fcl_top",
  "files": [
    "rtl/fcl_pkg.sv",
    "rtl/fcl_sram_256x128.sv",
    "rtl/fcl_mbist.sv",
    "rtl/fcl_pending.sv",
    "rtl/fcl_kickout.sv",
    "rtl/fcl_shard_lookup.sv",
    "rtl/fcl_shard.sv",
    "rtl/fcl_sync.sv",
    "rtl/fcl_sync_tck.sv",
    "rtl/fcl_reset_sync.sv",
    "rtl/fcl_clock_mux.sv",
    "rtl/fcl_l3l4.sv",
    "rtl/fcl_parse_stage.sv",
    "rtl/fcl_parser_wlan.sv",
    "rtl/fcl_parser_eth.sv",
    "rtl/fcl_hash.sv",
    "rtl/fcl_dispatch.sv",
    "rtl/fcl_context.sv",
    "rtl/fcl_merge.sv",
    "rtl/fcl_report.sv",
    "rtl/fcl_counters.sv",
    "rtl/fcl_axil.sv",
    "rtl/fcl_tap.sv",
    "rtl/fcl_mbist_ctrl.sv",
    "rtl/fcl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.874,
      "target_ns": 1.874
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcl_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "model/fcl_model_pkg.sv",
      "tb/fcl_tb_pkg.sv",
      "tb/fcl_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=learn",
      "+test=reports",
      "+test=shortframes",
      "+test=fill",
      "+test=axil",
      "+test=mbist +stuck_macro=u_shard0.u_sram3 +stuck_bit=77",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fcl_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fcl_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
