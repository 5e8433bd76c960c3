# cca_radio: one radio's partition, hardened once and placed four times

kind = "block"
kit = "asap7"

# planned size 24,000 cells; the ceiling allows for synthesis settings
cells = 48000

# 3% per rail is shared out: 1% inside the partition, 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# core_clk from clk_fast
[[timing.clock]]
name = "core_clk"
modes = ["F"]
period_ns = 0.893
uncertainty_ns = [0.010, 0.0268]

# core_clk from clk_eco
[[timing.clock]]
name = "core_clk"
modes = ["E"]
period_ns = 1.786
uncertainty_ns = [0.010, 0.0536]

[[timing.clock]]
name = "rx_clk"
modes = ["F", "E"]
period_ns = 3.125
uncertainty_ns = [0.010, 0.0938]

# scan shift; scan_clk arrives on the core_clk port
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at RTL freeze: the partition's cells at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 16350
