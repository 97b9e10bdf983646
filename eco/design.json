{
  "top": "carrier_recovery",
  "files": [
    "build/eco1/tree/rtl/carrier_recovery.v",
    "build/eco1/tree/rtl/cr_backward.v",
    "build/eco1/tree/rtl/cr_clock_gate.v",
    "build/eco1/tree/rtl/cr_combiner.v",
    "build/eco1/tree/rtl/cr_cordic_rotate.v",
    "build/eco1/tree/rtl/cr_cordic_vector.v",
    "build/eco1/tree/rtl/cr_engines.v",
    "build/eco1/tree/rtl/cr_estimator.v",
    "build/eco1/tree/rtl/cr_forward.v",
    "build/eco1/tree/rtl/cr_framer.v",
    "build/eco1/tree/rtl/cr_input_stage.v",
    "build/eco1/tree/rtl/cr_length_split.v",
    "build/eco1/tree/rtl/cr_multiplier.v",
    "build/eco1/tree/rtl/cr_phase_loop.v",
    "build/eco1/tree/rtl/cr_read_path.v",
    "build/eco1/tree/rtl/cr_reset_tree.v",
    "build/eco1/tree/rtl/cr_segment_ctrl.v",
    "build/eco1/tree/rtl/cr_seq_cordic.v",
    "build/eco1/tree/rtl/cr_seq_divider.v",
    "build/eco1/tree/rtl/cr_sram_wrapper.v",
    "build/eco1/tree/rtl/cr_streamer.v",
    "build/eco1/tree/rtl/cr_symbol_metrics.v",
    "build/eco1/tree/rtl/cr_table.v",
    "build/eco1/tree/rtl/cr_track_ring.v"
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
      "build/eco1/tree/tb/carrier_recovery_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CASES=\"build/eco1/tree/tests/cases/\""
    ],
    "data": [
      "build/eco1/tree/tests/cases"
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
  "model": "build/eco1/tree/model/carrier_model.py",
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
