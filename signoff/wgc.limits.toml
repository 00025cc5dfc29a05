# Work-graph coalescer: sign-off limits from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-load macro power for the static drop analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# Clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Port budgets by interface

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: arrivals spread over the banks, and a single node

[[goal]]
figure = "bench_records_per_cycle"
min = 3.96

[[goal]]
figure = "bench_node_records_per_cycle"
min = 0.99

# Latency bounds without contention, in clock edges

[[goal]]
figure = "bench_ingress_latency_cycles"
max = 6

[[goal]]
figure = "bench_launch_latency_cycles"
max = 7

# Outline fixed at RTL freeze: die 279.72 x 142.02 um, a 2:1 core of 275.40 x 137.70 um
# at 46% starting utilization with the SRAMs

[[goal]]
figure = "die_area_um2"
min = 39725
max = 39726
