{
  "top": "srch_top",
  "files": [
    "rtl/srch_pkg.sv",
    "rtl/srch_accumulate.sv",
    "rtl/srch_anchor_buf.sv",
    "rtl/srch_axi_slave.sv",
    "rtl/srch_broadcast.sv",
    "rtl/srch_clock_gate.sv",
    "rtl/srch_clock_mux.sv",
    "rtl/srch_config.sv",
    "rtl/srch_ecio_divider.sv",
    "rtl/srch_energy_squarer.sv",
    "rtl/srch_finger_datapath.sv",
    "rtl/srch_finger_ring.sv",
    "rtl/srch_hadamard.sv",
    "rtl/srch_half.sv",
    "rtl/srch_input.sv",
    "rtl/srch_lane.sv",
    "rtl/srch_lane_scheduler.sv",
    "rtl/srch_log_code.sv",
    "rtl/srch_mbist_control.sv",
    "rtl/srch_mbist_engine.sv",
    "rtl/srch_peak.sv",
    "rtl/srch_peak_context.sv",
    "rtl/srch_phase_generator.sv",
    "rtl/srch_pn_generator.sv",
    "rtl/srch_pn_table_fill.sv",
    "rtl/srch_report.sv",
    "rtl/srch_report_fifo.sv",
    "rtl/srch_reset_delay.sv",
    "rtl/srch_reset_sync.sv",
    "rtl/srch_result_port.sv",
    "rtl/srch_sample_store.sv",
    "rtl/srch_sequencer.sv",
    "rtl/srch_slice.sv",
    "rtl/srch_squarer.sv",
    "rtl/srch_sram.sv",
    "rtl/srch_sync.sv",
    "rtl/srch_tap.sv",
    "rtl/srch_test.sv",
    "rtl/srch_top.sv",
    "rtl/srch_track_queue.sv",
    "rtl/srch_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.954,
      "target_ns": 16.954
    },
    {
      "port": "clk_test",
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
      "port": "rst_cfg_n",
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
    "top": "srch_tb",
    "files": [
      "tb/srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=mbist",
      "+test=protocol",
      "+test=resets",
      "+test=reset_cycles +seed=1",
      "+test=coherent",
      "+test=boundary",
      "+test=restarts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/srch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "srch_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/srch_top.mk",
    "sdc": [
      "flow/sdc/srch_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
