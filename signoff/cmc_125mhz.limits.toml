# Kurashiki-CMC sign-off limits, 125 MHz grade, from the specification
# The same layout as cmc; clk is timed at 8.0 ns (250 MS/s ADC clock
# divided by two) in func and bist. Every other limit is the first grade's.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times full load; the workload is full load at 125 MHz

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "dmd_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "frm_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# last input beat to first output beat, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max = 540

# first to last output beat of an 8,192-channel trace
[[goal]]
figure = "bench_max_out_cycles"
max = 4096

# 8,192-channel traces checked in the workload run
[[goal]]
figure = "bench_full_traces"
min = 3

# outline at the 52% starting utilization: 4,924.8 x 1,001.7 um die
[[goal]]
figure = "die_area_um2"
max = 4933200
