include = "signoff/fc_partition.limits.toml"
design = "designs/fc_partition.json"

# Layout stage to judge: the signed stage unless a run names another (-D stage=route)
[vars]
stage = "swap"

[files]
synth = "build/fc_partition/synth.v"
odb = "build/fc_partition/$stage.odb"
gds = "build/fc_partition/$stage.gds"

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
