{
  "top": "rp_tile",
  "files": [
    "build/eco_1_3/src/rtl/rp_clock_gate.v",
    "build/eco_1_3/src/rtl/rp_macro_clock_gate.v",
    "build/eco_1_3/src/rtl/rp_sync_bit.v",
    "build/eco_1_3/src/rtl/rp_reset_sync.v",
    "build/eco_1_3/src/rtl/rp_ram_256x128.v",
    "build/eco_1_3/src/rtl/rp_regfile_64x64.v",
    "build/eco_1_3/src/rtl/rp_regfile_128x64.v",
    "build/eco_1_3/src/rtl/rp_in_stage.v",
    "build/eco_1_3/src/rtl/rp_lane.v",
    "build/eco_1_3/src/rtl/rp_slot_assign.v",
    "build/eco_1_3/src/rtl/rp_lane_queue.v",
    "build/eco_1_3/src/rtl/rp_bank_arbiter.v",
    "build/eco_1_3/src/rtl/rp_bank.v",
    "build/eco_1_3/src/rtl/rp_flush_reader.v",
    "build/eco_1_3/src/rtl/rp_out_stage.v",
    "build/eco_1_3/src/rtl/rp_bucket_engine.v",
    "build/eco_1_3/src/rtl/rp_counters.v",
    "build/eco_1_3/src/rtl/rp_ring_node.v",
    "build/eco_1_3/src/rtl/rp_config.v",
    "build/eco_1_3/src/rtl/rp_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rp_tile_tb",
    "files": [
      "build/eco_1_3/src/tb/rp_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=collisions",
      "+test=end_of_batch",
      "+test=backpressure",
      "+test=stalls",
      "+test=ring_config",
      "+test=review_cases",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=handshake_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_1_3/src/model/rp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rp_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rows_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
