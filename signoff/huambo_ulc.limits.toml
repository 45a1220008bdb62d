# Huambo-ULC top: the specification's limits (requirements 4, 5, 8 and 9)
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 22,000 cells of the top's own logic
cells = 44000

[limits]
# the 3% static drop is shared between the two levels
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
# pclk crossings and the asynchronous reset pins
max_delay_ns = 7.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.46]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 30.768
uncertainty_ns = [0.05, 0.92]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "west*"
modes = ["func"]
input_ns = [0.0, 6.9]

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 7.7]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 12.3]
output_ns = [0.0, 12.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 3.85]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: one occasion of two antennas by eight roots in 2,048 core cycles
[[goal]]
figure = "bench_occasion_cycles"
max = 2048

# combined bins leave exactly 4,096 core cycles after the occasion's last bin
[[goal]]
figure = "bench_min_egress_latency_cycles"
min = 4096

[[goal]]
figure = "bench_max_egress_latency_cycles"
max = 4096

# outline at RTL freeze: four partitions in a column with channels of at most
# 40 um and the top's column, 1.2 times as tall as wide, rounded up to 0.01 mm2
[[goal]]
figure = "die_area_um2"
max = 11000000
