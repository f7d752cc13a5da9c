{
  "top": "vue_top",
  "files": [
    "build/dual/src/rtl/vue_pkg.sv",
    "build/dual/src/rtl/vue_clock_gate.sv",
    "build/dual/src/rtl/vue_sram_256x64.sv",
    "build/dual/src/rtl/vue_sram_256x128.sv",
    "build/dual/src/rtl/vue_weight_divider.sv",
    "build/dual/src/rtl/vue_solve_divider.sv",
    "build/dual/src/rtl/vue_lane.sv",
    "build/dual/src/rtl/vue_tile_window.sv",
    "build/dual/src/rtl/vue_tile_sequencer.sv",
    "build/dual/src/rtl/vue_tile_ring.sv",
    "build/dual/src/rtl/vue_tile_merge.sv",
    "build/dual/src/rtl/vue_tile_skid.sv",
    "build/dual/src/rtl/vue_tile.sv",
    "build/dual/src/rtl/vue_hub_ingress.sv",
    "build/dual/src/rtl/vue_hub_delta_queue.sv",
    "build/dual/src/rtl/vue_hub_packer.sv",
    "build/dual/src/rtl/vue_hub_egress.sv",
    "build/dual/src/rtl/vue_hub.sv",
    "build/dual/src/rtl/vue_station.sv",
    "build/dual/src/rtl/vue_reset_fanout.sv",
    "build/dual/src/rtl/vue_root_gate.sv",
    "build/dual/src/rtl/vue_config.sv",
    "build/dual/src/rtl/vue_barrier.sv",
    "build/dual/src/rtl/vue_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vue_tb",
    "files": [
      "build/dual/src/model/vue_model_pkg.sv",
      "build/dual/src/tb/vue_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=two_loads",
      "+test=config",
      "+test=corners",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2",
      "+test=wake",
      "+test=ordering",
      "+test=ignored",
      "+test=zero_deltas,all_moving,count_reset",
      "+test=count_stall,count_outstanding"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/dual/src/model/vue_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "vue_tile",
    "vue_hub"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vue_top/setup.tcl",
    "sdc": [
      "constraints/vue_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
