{
  "top": "chlorite_btp",
  "files": [
    "rtl/cov_partition.v",
    "rtl/accumulation_lane.v",
    "rtl/product_pair.v",
    "rtl/beam_power.v",
    "rtl/clock_gate.v",
    "rtl/covariance_bank.v",
    "rtl/diagonal_monitor.v",
    "rtl/scan_array.v",
    "rtl/block_scaler.v",
    "rtl/scan_lane.v",
    "rtl/sram_2p_256x32.v",
    "rtl/chlorite_btp.v",
    "rtl/dwell_sequencer.v",
    "rtl/peak_search.v",
    "rtl/power_reduction.v",
    "rtl/register_file.v",
    "rtl/sync_2ff.v",
    "rtl/register_port.v",
    "rtl/reset_sync.v",
    "rtl/result_fifo.v",
    "rtl/snapshot_buffer.v",
    "rtl/spine_stage.v",
    "rtl/track_controller.v",
    "rtl/angle_estimator.v",
    "rtl/booth_products.v",
    "rtl/carry_save_tree.v",
    "rtl/cordic_atan.v",
    "rtl/prefix_adder.v",
    "rtl/sine_unit.v",
    "rtl/sine_table.v",
    "rtl/normalize_unit.v",
    "rtl/complex_squarer.v",
    "rtl/inverse_sqrt.v",
    "rtl/rsqrt_seed_table.v",
    "rtl/vector_scaler.v",
    "rtl/weight_generator.v",
    "rtl/weight_store.v",
    "rtl/sram_1p_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.41,
      "target_ns": 7.41
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chlorite_btp_tb",
    "files": [
      "tb/result_monitor.sv",
      "tb/register_port_checker.sv",
      "tb/chlorite_btp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=calibration",
      "+test=zero",
      "+test=fullscale",
      "+test=span",
      "+test=norms",
      "+test=last_diagonal",
      "+test=drain",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chlorite_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "cov_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chlorite_btp/config.mk",
    "sdc": [
      "constraints/chlorite_btp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
