# tomah_fc top level: spine and four fc_partition instances
kind = "block"
kit = "asap7"

# Twice the spine's own estimate of 17,000 cells
cells = 34000

# Static drop limit of 3% per rail, shared with fc_partition (1%)
[limits]
ir_drop_pct = 2.0

# Signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Edge-tile ports
[[timing.port]]
name = "edge_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite port on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Test ports, 45% of their clock's period in every mode
[[timing.port]]
name = ["scan_*", "test_mode", "mbist_*"]
modes = ["func", "shift", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port during scan shift, as a test port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Drivers and loads of clocks and resets
[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained update rate on collision-free traffic, from the workload run
[[goal]]
figure = "bench_update_rate"
min = 8.0

# One march run over all 44 macros, under 20,000 core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 19999

# Outline of the four partitions at 54% utilization around the spine
[[goal]]
figure = "die_area_um2"
max = 96600
