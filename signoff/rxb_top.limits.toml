# Top level (rxb_top): the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, corrected at synthesis of the RTL of top route 31:
# 68,994 cells (51,576 at the first synthesis, against a first estimate of 17,000), most of
# it the 256-bit crossbar, read registers, output buffers and the queues' ordering state.
# The size check allows half as much again, which holds an exact wait of each message for
# the posted writes committed before it (about 20,300 cells more on trial).
cells = 69000

[limits]
# 3% per rail in all, shared out: 2.5% in the top grid, 0.5% inside each partition
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
# Each SRAM macro is taken at 2.0 mW for the drop analysis
macro_mw = { fakeregfile_128x64 = 2.0 }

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

# South edge: source-synchronous lane inputs
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# South edge: ack, retry, credit and status outputs
[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 0.35]

# North edge: memory-side streams and their ready inputs
[[timing.port]]
name = "mem*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Last lane data at the partition pins to message written in its queue, uncontended
[[goal]]
figure = "bench_latency_cycles"
max = 18

# Sustained run, all eight ports at line rate, memory side always ready:
# beats carried by the four streams, as a percentage of four per core cycle
[[goal]]
figure = "bench_stream_util_pct"
min = 90

# Outline: 52% utilization from the measured areas, 4:1; 890.35 x 224.10 um (199,528 um2)
# at RTL freeze, with room for the ordering mends (an exact posted-write wait, about
# 208,500 um2 estimated, and a side slot per stream output)
[[goal]]
figure = "die_area_um2"
max = 213000
