{
  "top": "road_finder",
  "files": [
    "rtl/road_finder_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/keep_buffer.sv",
    "rtl/sram_512x32.sv",
    "rtl/hit_ingress.sv",
    "rtl/event_sync.sv",
    "rtl/binner.sv",
    "rtl/level0_map.sv",
    "rtl/level1_map.sv",
    "rtl/buffer_ctrl.sv",
    "rtl/map_frontend.sv",
    "rtl/seed_lanes.sv",
    "rtl/seed_serializer.sv",
    "rtl/refine_engine.sv",
    "rtl/map_read_slice.sv",
    "rtl/map_read_arbiter.sv",
    "rtl/road_queue.sv",
    "rtl/road_output.sv",
    "rtl/road_search.sv",
    "rtl/axi_slave.sv",
    "rtl/csr_crossing.sv",
    "rtl/csr.sv",
    "rtl/road_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "axi_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "road_finder_tb",
    "files": [
      "tb/road_finder_tb_pkg.sv",
      "tb/road_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_load",
      "+test=random_backpressure",
      "+test=heavy_queues",
      "+test=level2_priority",
      "+test=latency",
      "+test=cases",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=csr",
      "+test=merge_cache",
      "+test=test_mode_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/road_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
