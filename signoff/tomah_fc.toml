include = ["signoff/tomah_fc.limits.toml", "signoff/tomah_fc.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/tomah_fc/synth.v"
odb = "build/tomah_fc/eco.odb"
gds = "build/tomah_fc/eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tomah_fc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tomah_fc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tomah_fc/bist.sdc"]

# Register files
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Hardened partition
[[macro]]
name = "fc_partition"
lef = "build/fc_partition/views/fc_partition.lef"
gds = "build/fc_partition/final.gds"
lib = { slow = "build/fc_partition/views/fc_partition_slow.lib", typical = "build/fc_partition/views/fc_partition_typical.lib", fast = "build/fc_partition/views/fc_partition_fast.lib" }

# Thermal sensor and process monitor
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
