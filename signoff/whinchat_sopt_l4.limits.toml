# Whinchat-SOPT four-lane derivative sign-off limits, from the block implementation specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells at four lanes; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Clock periods by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# Clock uncertainty in every mode, [hold, setup]
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Clock ports, driven from the end of the clock spine
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

# West edge sample stream
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# East edge equalizer return
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# East edge rotated samples
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

# South edge register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the sustained workload, in symbols per ns, at the subcarrier rate of 2 GBd
[[goal]]
figure = "bench_gbaud"
min = 2.0

# Four lanes exactly
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# Full rate: half a symbol per lane per ns at two samples per symbol
[[goal]]
figure = "gbaud_per_lane"
value = "bench_gbaud / bench_lanes"
min = 0.5

# Loop latency in core clock cycles, worst over the testbench runs
[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 24

# Outline fixed from 54% utilization of the four-lane scanned netlist at 1.2:1: die 149.742 x 125.280 um
[[goal]]
figure = "die_area_um2"
max = 18760
