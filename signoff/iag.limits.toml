kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0                # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# WEST EDGE
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "grant_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "egr_out*"
modes = ["func"]
output_ns = [0.0, 0.40]

# EAST EDGE
[[timing.port]]
name = "word_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "egr_in*"
modes = ["func"]
input_ns = [0.0, 0.55]

# NORTH EDGE
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 2.0]

# SOUTH EDGE
[[timing.port]]
name = "hresetn"                  # released on an hclk edge, timed as an AHB input
modes = ["func"]
input_ns = [0.0, 1.6]

# SCAN
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeregfile_64x64 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_line_rate_gbps"   # FIGURE line_rate_gbps, lowest frame-size phase of the workload
min = 300

[[goal]]
figure = "bench_word_latency_cycles"   # FIGURE word_latency_cycles, segment on the port to its word on the port
max = 7

# OUTLINE
[[goal]]
figure = "die_area_um2"           # die 94.608 x 139.860 um, fixed at RTL freeze from 46% utilization
max = 13232
