kind = "block"
kit = "asap7"
# twice the specification's estimate of about 52,000 instances, since synthesis
# settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram power at full rate
[power]
mode = "full"
macro_mw.fakeram7_256x256 = 12.0
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 5.0

# clk_core, by mode
[[timing.clock]]
name = "clk_core"
modes = ["full"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["compat"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# source clocks
[[timing.clock]]
name = "clk_a"
modes = ["full", "compat", "shift"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_b"
modes = ["full", "compat", "shift"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk_ring"
modes = ["full", "compat", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_scan"
modes = ["full", "compat", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# link ports
[[timing.port]]
name = "link*"
modes = ["full", "compat"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fabric ports
[[timing.port]]
name = "fab_*"
modes = ["full", "compat"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ring ports
[[timing.port]]
name = "ring_*"
modes = ["full", "compat"]
input_ns = [0, 4.5]
output_ns = [0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every other port and mode, test ports and shift included
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput of the workload run
[[goal]]
figure = "bench_tx_flits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_rx_flits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_bank_accesses_per_cycle"
min = 8.0

# outline at RTL freeze: die 214.272 x 423.360 um, 2:1, from 48% starting
# utilization
[[goal]]
figure = "die_area_um2"
max = 90715
