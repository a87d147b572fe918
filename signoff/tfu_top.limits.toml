# Mukdahan-TFU top (tfu_top): the specification's limits, for both revisions.
# Source: the requirements, sections 1 (function), 2 (interfaces), 3 (size), 4 (latency), 5 (targets).
kind = "block"
kit = "asap7"
cells = 32000                     # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "M7"                  # top signal routing to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
macro_mw.fakeram7_64x256 = 3.0    # descriptor cache (top SRAM)
macro_mw.fakeram7_256x32 = 3.0    # shading-rate image cache (top SRAM)

# Clocks. Functional mode first; scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.937                 # 1.067 GHz
uncertainty_ns = [0.008, 0.028]   # hold, setup

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                   # fabric clock, 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets, functional mode, by edge. [min, max]: the SDC's -min at most the first, -max at least the second.
[[timing.port]]
name = ["req_*"]                  # west: sample requests (valid/ready)
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["tex_*"]                  # east: texels (valid with stall)
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["l2_*"]                   # north: L2 requests and fills (credit-based)
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["h*"]                     # south: AHB-Lite on hclk
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*", "test_mode"]    # test ports, in both modes
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]                      # every other timed port in scan shift
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]                      # driver and load of every port, clocks included
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput on hits: two bilinear samples per cycle, from the bench's all-hit stream.
[[goal]]
figure = "bench_hit_samples_per_cycle"
min = 2.0

# A hit leaves a constant number of cycles after acceptance, at most 16.
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 16

# Outline at RTL freeze: the bank column with its channels and the four
# strips (103,912 um2 at freeze), with about 3% for the fill distribution.
[[goal]]
figure = "die_area_um2"
max = 107000
