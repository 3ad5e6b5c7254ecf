{
  "top": "tbu",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "gclk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "grst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "tbu_tb", "files": ["tb/tbu_reference.sv", "tb/tbu_stimulus.sv", "tb/tbu_bank_trace.sv", "tb/tbu_pmic.sv", "tb/tbu_tb.sv"], "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=merge", "+test=same_pixel +then=forward_colors", "+test=overflow", "+test=concurrent_flush", "+test=backpressure", "+test=modes", "+test=power +then=power_request", "+test=reset_core +then=kept_request", "+test=reset_fabric", "+test=registers", "+test=workload", "+test=peak"]},
  "spec": "doc/specification.rst",
  "model": "tb/tbu_reference.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tbu.sdc"]},
  "goal": {"figure": "bench_quad_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
