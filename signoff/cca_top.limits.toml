# cca_top: histories, confirmation engines, timers, MAC reports, AXI4-Lite, clock control

kind = "block"
kit = "asap7"

# Planned size, partitions excluded. The first estimate was 17,000 cells at
# two engines. Synthesis at one engine, the fewest that the specification
# accepts, gives about 52,000, and the plan is corrected to that count.
cells = 52000

# 3% per rail is shared out: 1% inside a partition, 2% at the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_128x64 = 1.0

# PLL clocks
[[timing.clock]]
name = "clk_fast"
modes = ["F", "E"]
period_ns = 0.893
uncertainty_ns = [0.010, 0.0268]

[[timing.clock]]
name = "clk_eco"
modes = ["F", "E"]
period_ns = 1.786
uncertainty_ns = [0.010, 0.0536]

# glitch-free mux output
[[timing.clock]]
name = "core_clk"
modes = ["F"]
period_ns = 0.893
uncertainty_ns = [0.010, 0.0268]

[[timing.clock]]
name = "core_clk"
modes = ["E"]
period_ns = 1.786
uncertainty_ns = [0.010, 0.0536]

# core_clk divided by 2
[[timing.clock]]
name = "cfg_clk"
modes = ["F"]
period_ns = 1.786
uncertainty_ns = [0.010, 0.0536]

[[timing.clock]]
name = "cfg_clk"
modes = ["E"]
period_ns = 3.572
uncertainty_ns = [0.010, 0.1072]

# forwarded clocks, the references of the MAC and AXI4-Lite port budgets
[[timing.clock]]
name = "core_clk_out"
modes = ["F"]
period_ns = 0.893
uncertainty_ns = [0.010, 0.0268]

[[timing.clock]]
name = "core_clk_out"
modes = ["E"]
period_ns = 1.786
uncertainty_ns = [0.010, 0.0536]

[[timing.clock]]
name = "cfg_clk_out"
modes = ["F"]
period_ns = 1.786
uncertainty_ns = [0.010, 0.0536]

[[timing.clock]]
name = "cfg_clk_out"
modes = ["E"]
period_ns = 3.572
uncertainty_ns = [0.010, 0.1072]

[[timing.clock]]
name = "core_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "cfg_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# front-end sample clocks
[[timing.clock]]
name = "rx_clk*"
modes = ["F", "E"]
period_ns = 3.125
uncertainty_ns = [0.010, 0.0938]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# sample streams
[[timing.port]]
name = "rx_valid*"
modes = ["F", "E"]
input_ns = [0.150, 1.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx_data*"
modes = ["F", "E"]
input_ns = [0.150, 1.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MAC reports, 45% of the core period
[[timing.port]]
name = "mac_*"
modes = ["F", "E"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, 50% of cfg_clk
[[timing.port]]
name = "s_axi_*"
modes = ["F", "E"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload, all four radios at 640 Msps in mode F
[[goal]]
figure = "bench_sample_rate_msps"
min = 640

[[goal]]
figure = "bench_busy_latency_ns"
max = 4000

[[goal]]
figure = "bench_lost_samples"
max = 0

# Outline at RTL freeze: four partitions at 58% utilization stacked on the
# west edge of a 2.5:1 die (202.3 x 505.7 um)
[[goal]]
figure = "die_area_um2"
max = 102400
