# Songlark-ROPC bank partition: the specification's limits

kind = "block"
kit = "asap7"

# twice the partition estimate of 24,000 cells
cells = 48000

# 3% a rail in all, shared with the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# uncontended hit: last data array write after acceptance
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# reduced-tile hits, every run that prints the figure
[[goal]]
figure = "bench_min_quads_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_expanded_quads_per_cycle"
min = 0.25

# outline at RTL freeze: 54% utilization gives a die of 114.804 x 95.04 um
[[goal]]
figure = "die_area_um2"
max = 10911
