{
  "top": "volume_matcher",
  "files": [
    "build/eco/rev2/rtl/common/clock_gate.v",
    "build/eco/rev2/rtl/common/reset_sync.v",
    "build/eco/rev2/rtl/common/bit_sync.v",
    "build/eco/rev2/rtl/common/sram_2p_512x32.v",
    "build/eco/rev2/rtl/common/sram_1p_512x64.v",
    "build/eco/rev2/rtl/partition/antilog_table.v",
    "build/eco/rev2/rtl/partition/ln_table.v",
    "build/eco/rev2/rtl/partition/voxel_stage.v",
    "build/eco/rev2/rtl/partition/visibility_table.v",
    "build/eco/rev2/rtl/partition/accumulation_lane.v",
    "build/eco/rev2/rtl/partition/likelihood_lane.v",
    "build/eco/rev2/rtl/partition/score_writer.v",
    "build/eco/rev2/rtl/partition/scoring_pipeline.v",
    "build/eco/rev2/rtl/partition/dist_decoder.v",
    "build/eco/rev2/rtl/partition/point_store.v",
    "build/eco/rev2/rtl/partition/flash_score_store.v",
    "build/eco/rev2/rtl/partition/event_sequencer.v",
    "build/eco/rev2/rtl/partition/assignment_unit.v",
    "build/eco/rev2/rtl/partition/result_mux.v",
    "build/eco/rev2/rtl/partition/volume_matcher.v"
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
      "build/eco/rev2/rtl/top/word_queue.v",
      "build/eco/rev2/rtl/top/point_router.v",
      "build/eco/rev2/rtl/top/flash_router.v",
      "build/eco/rev2/rtl/top/dist_arbiter.v",
      "build/eco/rev2/rtl/top/result_merge.v",
      "build/eco/rev2/rtl/top/register_bridge.v",
      "build/eco/rev2/rtl/top/nishio_fm.v",
      "build/eco/rev2/tb/nishio_fm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/rev2/tests/cases"
    ],
    "instance": "dut.u_volume0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/rev2/tests/cases",
      "+test=short_clusters +cases=build/eco/rev2/tests/cases",
      "+test=edge_cases +seed=1 +cases=build/eco/rev2/tests/cases",
      "+test=backpressure +seed=2 +cases=build/eco/rev2/tests/cases",
      "+test=registers +seed=3 +cases=build/eco/rev2/tests/cases",
      "+test=core_reset +seed=4 +cases=build/eco/rev2/tests/cases",
      "+test=reg_reset +seed=5 +cases=build/eco/rev2/tests/cases",
      "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +cases=build/eco/rev2/tests/cases",
      "+test=core_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco/rev2/tests/cases",
      "+test=reg_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +cases=build/eco/rev2/tests/cases",
      "+test=both_resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +cases=build/eco/rev2/tests/cases",
      "+test=edge_cases +seed=10 +cases=build/eco/rev2/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/rev2/model/nishio_model.py",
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
