# Work-graph coalescer, 1 GHz speed grade (revision 2's function): sign-off limits
# from the specification's speed-grade section. Same as the 800 MHz limits except the
# core period, the core-clock port budgets (the same shares of the period), the macros'
# full-load power (scaled with the clock), the size setting (stated so that the ceiling
# is twice the plan) and revision 2's drain bound.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells. Sign-off's size check allows 1.5 times this
# setting, so 66,667 puts the ceiling on synthesized cells at 100,000, twice the plan.
cells = 66667

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-load macro power at 1 GHz for the static drop analysis: the 800 MHz figures
# (3 mW per 1R1W macro, 2 mW per 256x32 macro) times 1.25
[power]
macro_mw.fakeregfile_128x64 = 3.75
macro_mw.fakeregfile_64x64 = 3.75
macro_mw.fakeram7_256x32 = 2.5

# Clocks by mode: core at 1 GHz, fabric at 400 MHz as before, scan shift at 100 MHz

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# Port budgets by interface: ingress 65%, lanes 50%, completions 40% of the core
# period; AHB-Lite on the fabric clock as before

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.400]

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

# Revision 2's drain bound: every bin that was open has closed by the end of the
# write's data phase

[[goal]]
figure = "bench_drain_cycles"
max = 0

# The same outline as the 800 MHz layout: die 279.72 x 142.02 um

[[goal]]
figure = "die_area_um2"
min = 39725
max = 39726
