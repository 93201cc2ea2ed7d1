# Speed grade of the final revision: every limit of the cfr level with the core clock at 150 MHz
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 30,500 cells, since synthesis settings alone move the count by half
cells = 61000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# functional port budgets
[[timing.port]]
name = "s_axis_t*"
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "sf_strobe"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "obs_in_*"
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "obs_out_*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# tester budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and sample delay, from the top-level testbench's workload run
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "throughput_msps"
value = "bench_samples_per_kcycle / period_clk_ns"
min = 122.88

[[goal]]
figure = "bench_max_delay_samples"
max = 54

[[goal]]
figure = "delay_spread_samples"
value = "bench_max_delay_samples - bench_min_delay_samples"
max = 0

# outline
[[goal]]
figure = "aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.5

# outline frozen with the RTL: 1380.0 x 1171.8 um, which gives 50% utilization on the base netlist
[[goal]]
figure = "die_area_um2"
max = 1617100

# release 2.0's limit of 28.3 mW at 133 MHz, at the same energy per cycle at 150 MHz
[[goal]]
figure = "power_mw"
max = 31.8
