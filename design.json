{
  "top": "tomah_fc",
  "files": ["rtl/fc_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {"top": "tomah_fc_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "tb/fc_reference_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "die_monitor"],
  "platform": "asap7",
  "flow": {"config": "flow/tomah_fc/setup.tcl", "sdc": ["constraints/tomah_fc/func.sdc"]},
  "goal": {"figure": "update_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
