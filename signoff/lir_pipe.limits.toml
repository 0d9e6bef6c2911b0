# Kingussie-LIR pipe partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of one partition is about 22,000 cells; this is the ceiling
cells = 44000

# Static drop: 3% per rail, shared as 1% in the partition and 2% at the top
[limits]
ir_drop_pct = 1.0

# Partition layers M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.4 times 595.2 Mpps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2
uncertainty_ns = [0.010, 0.036]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.036]

# Control ring, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.036]

# Macro power
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 0.9
macro_mw.fakeregfile_64x64 = 0.6

# One descriptor per cycle at 833 MHz
[[goal]]
figure = "bench_throughput_mdps"
min = 833

# Outline at RTL freeze: 56% utilization at start gives 131.1 x 105.0 um
[[goal]]
figure = "die_area_um2"
max = 13800
