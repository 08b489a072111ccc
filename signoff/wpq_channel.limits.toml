# wpq_channel limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

# Corners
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
ir_drop_pct = 3

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro is analysed at 1.5 mW
[power]
macro_mw.fakeregfile_64x64 = 1.5

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Host port, abutting the transaction layer
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Media port, abutting the media sequencer
[[timing.port]]
name = ["media_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Register port
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock, reset and scan pins in func, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload accepts one request per cycle
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

# Full read hit without contention, acceptance to response
[[goal]]
figure = "bench_max_read_hit_latency_cycles"
max = 6

# Nine fakeregfile_64x64 macros of 234.08 um2
[[goal]]
figure = "macro_area_um2"
min = 2106

# Outline fixed at RTL freeze: the 4:1 core that 46% utilization gives
# (395.064 x 98.820 um) inside its pin margin, a die of 397.224 x 100.980 um
[[goal]]
figure = "die_area_um2"
max = 40112
