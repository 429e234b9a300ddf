# Suita-FPV top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 8.012
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["sts_data*", "sts_valid", "res_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["res_data*", "res_valid", "sts_ready"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 14.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 600

[[goal]]
figure = "bench_words_per_cycle"
min = 0.99

# Outline at RTL freeze: four 1,337 x 914 um partitions at 60% utilization
[[goal]]
figure = "die_area_um2"
max = 6632100
