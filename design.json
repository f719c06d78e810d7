{
  "top": "scrb",
  "files": [
    "rtl/scrb_sync.sv",
    "rtl/scrb_clock_gate.sv",
    "rtl/scrb_sram.sv",
    "rtl/scrb_ingress.sv",
    "rtl/scrb_gf_lanes.sv",
    "rtl/scrb_window.sv",
    "rtl/scrb_accum.sv",
    "rtl/scrb_syndrome.sv",
    "rtl/scrb_localizer.sv",
    "rtl/scrb_egress.sv",
    "rtl/scrb_lock.sv",
    "rtl/scrb_queue.sv",
    "rtl/scrb_regs.sv",
    "rtl/scrb_ring.sv",
    "rtl/scrb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "scrb_tb",
    "files": ["tb/scrb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=orders",
                 "+test=short",
                 "+test=verdicts",
                 "+test=stale",
                 "+test=protocol",
                 "+test=core_reset",
                 "+test=ring_reset",
                 "+test=resets",
                 "+test=ring",
                 "+test=notify",
                 "+test=backpressure"]
  },
  "spec": "doc/interface.rst",
  "model": "model/scrb_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_stripe_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
