# Sistrum-CNP limits
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the estimate of 32,000 placed cells
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# scan shift on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# ring clock, same shares of its period as the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.267, 1.2]

# west edge
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.0]

# east edge
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# south edge
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 20.0]

# throughput: one sample every 32 cycles, one beat every 8
[[goal]]
figure = "bench_cycles_per_sample"
max = 32

[[goal]]
figure = "bench_cycles_per_beat"
max = 8

# latency from ADC strobe to DAC words, the same every sample in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 43

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline, frozen at RTL freeze: core 1,761.60 x 880.74 um from 53% starting utilization,
# die 1,771.20 x 895.86 um; it never grows
[[goal]]
figure = "die_area_um2"
max = 1586748
