include = "signoff/fc_partition.limits.toml"
design = "designs/fc_partition.json"

# Layout to judge: release 1.2's ECO (build/eco) after its swap stage, unless a
# run names another (-D build=build -D stage=route for main's own flow)
[vars]
build = "build/eco"
stage = "swap"
start = "build/start-1.1/src/build"

[files]
synth = "$build/fc_partition/synth.v"
odb = "$build/fc_partition/$stage.odb"
gds = "$build/fc_partition/$stage.gds"

# Release 1.1's layout after its swap stage (run P15), rebuilt by make
# start-1.1 and checked against P15's checksums
[frozen]
start = "$start/fc_partition/swap.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_mbist/_0966_", "u_mbist/_0969_", "u_mbist/_0970_", "u_mbist/_0971_", "u_mbist/_0975_", "u_mbist/_0976_",
  "u_mbist/_0977_", "u_mbist/_1683_"]
reason = "release 1.2's functional ECO of the BIST engine removes these eight gates of the write-data and write-mask registers' old next-state logic, which the new cones leave without loads"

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

# Thermal sensor and process monitor, in the top bench that tests the partition.
# Its views serve the frozen comparison, which reads every macro named here.
[[macro]]
name = "die_monitor"
lef = "views/die_monitor.lef"
lib = { slow = "views/die_monitor.lib", typical = "views/die_monitor.lib", fast = "views/die_monitor.lib" }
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
