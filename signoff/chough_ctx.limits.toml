kind = "block"
kit = "asap7"
# twice the planned 67,500 cells, the count of the frozen RTL at synthesis
cells = 135000

# corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

# seven-layer back end
[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# fabric channels, east edge
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# host channels, west edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock, reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# macro power for static drop
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_64x64 = 0.8

# throughput and response decision
[[goal]]
figure = "bench_req_gbps"
min = 256.0

[[goal]]
figure = "bench_rsp_gbps"
min = 256.0

[[goal]]
figure = "bench_max_decision_cycles"
max = 7

# outline frozen with the RTL: 283.50 x 189.00 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53600
