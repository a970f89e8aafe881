include = "signoff/fc_partition.limits.toml"
design = "designs/fc_partition.json"

[files]
synth = "build/fc_partition/synth.v"
odb = "build/fc_partition/swap.odb"
gds = "build/fc_partition/swap.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fc_partition/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fc_partition/bist.sdc"]

# Partition budgets, 60% of the period in and out
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register files
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Thermal sensor and process monitor, in the top bench that tests the partition
[[macro]]
name = "die_monitor"
model = ["rtl/models/die_monitor.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement"

# Test pins
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer of its own: it takes reset_in from the spine's synchronizer, which test_mode bypasses at the top, and the port stays so that every partition carries the test pins that the plan lists"

# Directed runs for the protocol models' counterexamples and the BIST write-mask faults, in the top bench
[[extra_bench]]
top = "tomah_fc_tb"
files = ["rtl/fc_ahb_slave.sv", "rtl/fc_crossbar.sv", "rtl/fc_crossbar_pick.sv", "rtl/fc_edge_input.sv", "rtl/fc_mbist_controller.sv", "rtl/fc_regs.sv", "rtl/fc_reset_sync.sv", "rtl/fc_spine.sv", "rtl/fc_spine_inflight.sv", "rtl/fc_spine_queue_output.sv", "rtl/fc_spine_reset.sv", "rtl/fc_spine_sequencer.sv", "rtl/fc_spine_transport.sv", "rtl/fc_sync.sv", "rtl/fc_toggle_acknowledge.sv", "rtl/fc_toggle_request.sv", "rtl/tomah_fc.sv", "tb/fc_fault_pkg.sv", "tb/fc_reference_model.sv", "tb/fc_queue_checker.sv", "tb/tomah_fc_tb.sv"]
plusargs = ["+test=start_back_to_back", "+test=lane_fifo_full", "+test=drain_stop", "+test=mbist_mask"]
