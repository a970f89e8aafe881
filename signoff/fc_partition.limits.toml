# fc_partition: one of four hardened partitions of tomah_fc
kind = "block"
kit = "asap7"

# Twice the partition's estimate of 27,000 cells
cells = 54000

# Static drop limit of 3% per rail, shared with the top (2%)
[limits]
ir_drop_pct = 1.0

# Partitions use M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each register file counts as 2.0 mW
[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# Core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline that 54% utilization gives with the clock tree and hold repair in
[[goal]]
figure = "die_area_um2"
max = 19000
