{
  "top": "polaris_jd",
  "files": [
    "rtl/jd_ahb_slave.v",
    "rtl/jd_bank_arbiter.v",
    "rtl/jd_bridge_core.v",
    "rtl/jd_build_tree.v",
    "rtl/jd_builder.v",
    "rtl/jd_clock_gate.v",
    "rtl/jd_clock_mux.v",
    "rtl/jd_clock_reset.v",
    "rtl/jd_cordic_vector.v",
    "rtl/jd_est_lane.v",
    "rtl/jd_est_table.v",
    "rtl/jd_estimator.v",
    "rtl/jd_input_stage.v",
    "rtl/jd_lane.v",
    "rtl/jd_lane_array.v",
    "rtl/jd_output_stage.v",
    "rtl/jd_pivot.v",
    "rtl/jd_regs.v",
    "rtl/jd_reset_sync.v",
    "rtl/jd_rotator.v",
    "rtl/jd_seed_table.v",
    "rtl/jd_sine_pair_table.v",
    "rtl/jd_sine_table.v",
    "rtl/jd_slot_seq.v",
    "rtl/jd_solver.v",
    "rtl/jd_solver_address.v",
    "rtl/jd_solver_back.v",
    "rtl/jd_solver_chain.v",
    "rtl/jd_solver_chol.v",
    "rtl/jd_solver_cmul.v",
    "rtl/jd_solver_feed.v",
    "rtl/jd_solver_mul.v",
    "rtl/jd_solver_rot.v",
    "rtl/jd_solver_rows.v",
    "rtl/jd_solver_scale.v",
    "rtl/jd_solver_stream.v",
    "rtl/jd_sram_256x32.v",
    "rtl/jd_sram_512x64.v",
    "rtl/jd_sync.v",
    "rtl/polaris_jd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "polaris_jd_tb",
    "files": [
      "build/bench/tb/polaris_jd_tb_ahb.sv",
      "build/bench/tb/polaris_jd_tb_source.sv",
      "build/bench/tb/polaris_jd_tb_sink.sv",
      "build/bench/tb/polaris_jd_tb_checks.sv",
      "build/bench/tb/polaris_jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=stalls +cases=rewrite +seed=2",
      "+test=resets +cases=km2 +seed=3",
      "+test=registers +seed=4",
      "+test=shift +seed=5",
      "+test=cases +cases=codes1,codes16_km16",
      "+test=cases +cases=offset_pos,offset_neg,fullscale,zero,tail +rotate_carriers",
      "+test=cases +cases=malformed,clipped,matched",
      "+test=cases +cases=split_all,split_clamp",
      "+test=cases +cases=solution_gain,chain_limits",
      "+test=cases +cases=split_wide,split_sidelobes",
      "+test=cases +cases=inactive_windows"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "half_cycles_at_12_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
