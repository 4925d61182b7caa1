# Hemipode-VDC limits of the specification, shared by both revisions
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 47,000
cells = 94000

[limits]
ir_drop_pct = 3.0

# Crossings and asynchronous inputs are bounded by one clk period
[timing]
max_delay_ns = 1.111

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PLB refill port
[[timing.port]]
name = ["plb_fill_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Load/store ports and walker requests
[[timing.port]]
name = ["ls0_*", "ls1_*", "plb_req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# Memory links
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift takes the APB budget, since both are 100 MHz interfaces from the south edge
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed by the specification
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5

# Throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_accesses_per_cycle"
min = 2.0

[[goal]]
figure = "bench_fills_per_cycle"
min = 0.5

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5
