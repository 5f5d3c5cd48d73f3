{
  "top": "volume_matcher",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/bit_sync.v",
    "rtl/common/sram_2p_512x32.v",
    "rtl/common/sram_1p_512x64.v",
    "rtl/partition/antilog_table.v",
    "rtl/partition/ln_table.v",
    "rtl/partition/voxel_stage.v",
    "rtl/partition/visibility_table.v",
    "rtl/partition/accumulation_lane.v",
    "rtl/partition/likelihood_lane.v",
    "rtl/partition/score_writer.v",
    "rtl/partition/scoring_pipeline.v",
    "rtl/partition/dist_decoder.v",
    "rtl/partition/point_store.v",
    "rtl/partition/flash_score_store.v",
    "rtl/partition/event_sequencer.v",
    "rtl/partition/assignment_unit.v",
    "rtl/partition/result_mux.v",
    "rtl/partition/volume_matcher.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nishio_fm_tb",
    "files": [
      "rtl/top/word_queue.v",
      "rtl/top/point_router.v",
      "rtl/top/flash_router.v",
      "rtl/top/dist_arbiter.v",
      "rtl/top/result_merge.v",
      "rtl/top/register_bridge.v",
      "rtl/top/nishio_fm.v",
      "tb/nishio_fm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_volume0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_clusters",
      "+test=edge_cases +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=core_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reg_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=both_resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=edge_cases +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nishio_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/volume_matcher/config.mk",
    "sdc": [
      "constraints/volume_matcher.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
