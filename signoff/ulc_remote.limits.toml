# Huambo-ULC remote partition: the specification's limits (requirements 4, 5, 8 and 9)
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 29,000 cells
cells = 58000

[limits]
# the 3% static drop is shared between the two levels
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# outline at RTL freeze: the frozen cells and memories at 62% starting
# utilization, 20 um channels, rounded up to 0.01 mm2
[[goal]]
figure = "die_area_um2"
max = 2300000
