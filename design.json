{
  "top": "chukar",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/cordic.sv",
    "rtl/ingress.sv",
    "rtl/detect_lane.sv",
    "rtl/egress.sv",
    "rtl/tracker.sv",
    "rtl/beam_monitor.sv",
    "rtl/update_lane.sv",
    "rtl/update_engine.sv",
    "rtl/apb_regs.sv",
    "rtl/chukar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "chukar_tb",
    "files": ["tb/chukar_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=broken",
      "+test=dmrs_close",
      "+test=apb_live",
      "+test=swap",
      "+test=phase",
      "+test=settings",
      "+test=cut",
      "+test=short"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chukar_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/chukar_func.sdc"]},
  "goal": {"figure": "bench_subcarrier_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
