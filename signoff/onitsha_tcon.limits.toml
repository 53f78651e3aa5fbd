# onitsha-tcon: the specification's limits for the chip level
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling: twice the planned 30,000

[limits]
ir_drop_pct = 1.6              # 2% (24 mV) at 1.25 times the power-virus power

[routing]
top_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 11.765
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "src_clk"
modes = ["func", "bist"]
period_ns = 23.53
uncertainty_ns = [0.05, 0.706]

[[timing.clock]]
name = "src_clk"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "host_data*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "host_valid"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "host_ready"
modes = ["func", "bist"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "src_data*"
modes = ["func", "bist"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "src_latch"
modes = ["func", "bist"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "src_enable"
modes = ["func", "bist"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "gate_*"
modes = ["func", "bist"]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_8"
load_ff = 5000

# board assumptions for every other port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 5000

[[goal]]
figure = "bench_frame_cycles"
max = 15250

[[goal]]
figure = "bench_bist_cycles"
max = 50000

# square die from 52% utilization at RTL freeze, 3,855 to 3,900 um a side
[[goal]]
figure = "die_area_um2"
min = 14861025
max = 15210000
