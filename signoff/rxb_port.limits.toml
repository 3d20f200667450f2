# Port partition (rxb_port): the specification's limits
kind = "block"
kit = "asap7"

# Planned size 27,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 54000

[limits]
# 3% per rail in all, shared out: 0.5% inside the partition, 2.5% in the top grid that feeds it
ir_drop_pct = 0.5

# Signals and supplies stay on M6 and below; M7 belongs to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# Gray pointer buses, both directions: path at most 700 ps; no crossing is bounded looser
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lane_rx*"
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz; any clock defined in shift mode is held to it
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 58% utilization from the measured areas, 99.36 um square
[[goal]]
figure = "die_area_um2"
max = 9873
