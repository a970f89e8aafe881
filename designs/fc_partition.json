{
  "top": "fc_partition",
  "files": ["rtl/fc_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "reset_in", "active": "high", "sync": true},
  "bench": {"top": "tomah_fc_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_partition0",
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "tb/fc_reference_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fc_partition/setup.tcl", "sdc": ["constraints/fc_partition/func.sdc"]},
  "goal": {"figure": "update_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
