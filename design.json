{
  "top": "hemstitch_rrs",
  "files": [
    "rtl/rrs_pkg.sv",
    "rtl/rrs_queue_pkg.sv",
    "rtl/rrs_reset_sync.sv",
    "rtl/rrs_sync.sv",
    "rtl/rrs_clock_gate.sv",
    "rtl/rrs_sram_sp_256x256.sv",
    "rtl/rrs_sram_1r1w_128x64.sv",
    "rtl/rrs_timer.sv",
    "rtl/rrs_event_rx.sv",
    "rtl/rrs_ingress.sv",
    "rtl/rrs_payload_bank.sv",
    "rtl/rrs_egress.sv",
    "rtl/rrs_page_manager.sv",
    "rtl/rrs_context_slice.sv",
    "rtl/rrs_context.sv",
    "rtl/rrs_window.sv",
    "rtl/rrs_pick_tree.sv",
    "rtl/rrs_drr.sv",
    "rtl/rrs_rate_engine.sv",
    "rtl/hemstitch_rrs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "timer_clk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "timer_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hemstitch_rrs_tb",
    "files": ["tb/rrs_tb_pkg.sv", "tb/hemstitch_rrs_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=single_qp",
      "+test=cnp",
      "+test=reset_core",
      "+test=reset_timer",
      "+test=random_start",
      "+test=rate",
      "+test=drr",
      "+test=window",
      "+test=pages",
      "+test=segment",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rrs_tb_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/hemstitch_rrs/setup.tcl",
    "sdc": ["flow/constraints/func.sdc", "flow/constraints/shift.sdc"]
  },
  "goal": {"figure": "bench_egress_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
