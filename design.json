{
  "top": "skd_top",
  "files": [
    "rtl/skd_pkg.sv",
    "rtl/skd_clock_gate.sv",
    "rtl/skd_reset_sync.sv",
    "rtl/skd_sram.sv",
    "rtl/skd_sync.sv",
    "rtl/skd_crossing.sv",
    "rtl/skd_ring.sv",
    "rtl/skd_axis_in.sv",
    "rtl/skd_line_buffer.sv",
    "rtl/skd_window.sv",
    "rtl/skd_delay.sv",
    "rtl/skd_tensor.sv",
    "rtl/skd_sqrt.sv",
    "rtl/skd_recip.sv",
    "rtl/skd_steer.sv",
    "rtl/skd_weights.sv",
    "rtl/skd_accumulate.sv",
    "rtl/skd_normalize.sv",
    "rtl/skd_axis_out.sv",
    "rtl/skd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "skd_tb",
    "files": ["tb/skd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=malformed",
      "+test=config",
      "+test=sizes",
      "+test=arith",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=bypass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/skd_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/skd.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
