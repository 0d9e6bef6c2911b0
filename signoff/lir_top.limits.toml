# Kingussie-LIR top: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 15,000 cells; this is the ceiling
cells = 30000

# Static drop: 3% per rail, shared as 1% in the partition and 2% at the top
[limits]
ir_drop_pct = 2.0

# Top signals to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Control ring ports; ahead of the catch-all so that it binds
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Descriptors from the adjacent parser, results to the distant lookup
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Eight pipes at one descriptor per cycle
[[goal]]
figure = "bench_throughput_mdps"
min = 6664

# Pin-to-pin latency of every descriptor
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# Outline at RTL freeze: two rows of four partitions, channels of at most 12 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 162000
