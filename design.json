{
  "top": "bdu",
  "files": [
    "rtl/bdu_pkg.sv",
    "rtl/bdu_acq.sv",
    "rtl/bdu_bank.sv",
    "rtl/bdu_bank_sched.sv",
    "rtl/bdu_bch.sv",
    "rtl/bdu_buffer.sv",
    "rtl/bdu_buffer_north.sv",
    "rtl/bdu_cancel.sv",
    "rtl/bdu_cancel_align.sv",
    "rtl/bdu_capture.sv",
    "rtl/bdu_capture_queue.sv",
    "rtl/bdu_clock_gate.sv",
    "rtl/bdu_derot.sv",
    "rtl/bdu_lane.sv",
    "rtl/bdu_link.sv",
    "rtl/bdu_mbist.sv",
    "rtl/bdu_read_queue.sv",
    "rtl/bdu_report.sv",
    "rtl/bdu_reset_sync.sv",
    "rtl/bdu_ring.sv",
    "rtl/bdu_seq.sv",
    "rtl/bdu_sram.sv",
    "rtl/bdu_stream.sv",
    "rtl/bdu_sync.sv",
    "rtl/bdu_track.sv",
    "rtl/bdu_track_despread.sv",
    "rtl/bdu_track_loop.sv",
    "rtl/bdu_track_rotate.sv",
    "rtl/bdu_word_split.sv",
    "rtl/bdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "bdu_tb",
    "files": [
      "tb/bdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table +seed=3",
      "+test=retry +seed=11",
      "+test=full",
      "+test=overrun",
      "+test=wrap +seed=5",
      "+test=epochs",
      "+test=resets +seed=7",
      "+test=restart",
      "+test=behind",
      "+test=refused"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bdu/setup.tcl",
    "sdc": [
      "constraints/bdu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_test_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
