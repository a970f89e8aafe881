{
  "top": "fc_partition",
  "files": [
    "rtl/fc_pkg.sv",
    "rtl/fc_bank.sv",
    "rtl/fc_bank_compute.sv",
    "rtl/fc_bank_queue.sv",
    "rtl/fc_clock_gate.sv",
    "rtl/fc_compactor.sv",
    "rtl/fc_compactor_pack.sv",
    "rtl/fc_compactor_prefix.sv",
    "rtl/fc_compactor_select.sv",
    "rtl/fc_frontier.sv",
    "rtl/fc_lane_fifo.sv",
    "rtl/fc_mbist_engine.sv",
    "rtl/fc_partition.sv",
    "rtl/fc_partition_maint.sv",
    "rtl/fc_queue.sv",
    "rtl/fc_ram_128x64.sv",
    "rtl/fc_ram_64x64.sv",
    "rtl/fc_scanner.sv",
    "rtl/fc_scatter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tomah_fc_tb",
    "files": [
      "rtl/fc_ahb_slave.sv",
      "rtl/fc_crossbar.sv",
      "rtl/fc_crossbar_pick.sv",
      "rtl/fc_edge_input.sv",
      "rtl/fc_mbist_controller.sv",
      "rtl/fc_regs.sv",
      "rtl/fc_reset_sync.sv",
      "rtl/fc_spine.sv",
      "rtl/fc_spine_inflight.sv",
      "rtl/fc_spine_queue_output.sv",
      "rtl/fc_spine_reset.sv",
      "rtl/fc_spine_sequencer.sv",
      "rtl/fc_spine_transport.sv",
      "rtl/fc_sync.sv",
      "rtl/fc_toggle_acknowledge.sv",
      "rtl/fc_toggle_request.sv",
      "rtl/tomah_fc.sv",
      "tb/fc_fault_pkg.sv",
      "tb/fc_reference_model.sv",
      "tb/fc_queue_checker.sv",
      "tb/tomah_fc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scan",
      "+test=access",
      "+test=drain",
      "+test=reset_core +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=mbist",
      "+test=mbist_reset",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fc_reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fc_partition/setup.tcl",
    "sdc": [
      "constraints/fc_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}