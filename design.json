{
  "top": "carrier_recovery",
  "files": [
    "rtl/carrier_recovery.v",
    "rtl/cr_backward.v",
    "rtl/cr_clock_gate.v",
    "rtl/cr_combiner.v",
    "rtl/cr_cordic_rotate.v",
    "rtl/cr_cordic_vector.v",
    "rtl/cr_engines.v",
    "rtl/cr_estimator.v",
    "rtl/cr_forward.v",
    "rtl/cr_framer.v",
    "rtl/cr_input_stage.v",
    "rtl/cr_length_split.v",
    "rtl/cr_multiplier.v",
    "rtl/cr_phase_loop.v",
    "rtl/cr_read_path.v",
    "rtl/cr_reset_tree.v",
    "rtl/cr_segment_ctrl.v",
    "rtl/cr_seq_cordic.v",
    "rtl/cr_seq_divider.v",
    "rtl/cr_sram_wrapper.v",
    "rtl/cr_streamer.v",
    "rtl/cr_symbol_metrics.v",
    "rtl/cr_table.v",
    "rtl/cr_track_ring.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "carrier_recovery_tb",
    "files": [
      "tb/carrier_recovery_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=qpsk",
      "+test=psk8",
      "+test=apsk16",
      "+test=apsk32",
      "+test=mixed",
      "+test=workload",
      "+test=config",
      "+test=flush",
      "+test=overflow",
      "+test=errors",
      "+test=reset",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/carrier_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/carrier_recovery_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
