kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 3.0              # per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power
top_supply_layer = "M9"

# SRAMs at full rate for static drop
# The estimates of 3, 4 and 6 mW are for a read or write in every cycle at 1.0 GHz, so they scale by 1.2.
[power]
macro_mw.fakeram7_128x64 = 3.6
macro_mw.fakeram_256x64 = 4.8
macro_mw.fakeram_256x128 = 7.2

# CLOCKS
[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz grade
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_svc"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# WEST, AFE ON CLK_CH
# The AFE's and the formatter's launch and flight times do not shrink with the period, so the clk_ch budgets stay in ns.
[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# NORTH, FORMATTER ON CLK_CH
[[timing.port]]
name = "fmt_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# NORTH, REGISTER RING ON CLK_RING
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# EAST, SERVO CONTROLLER ON CLK_SVC
[[timing.port]]
name = ["svc_data", "svc_valid"]
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "svc_ready"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# OUTLINE FIXED AT RTL FREEZE
# Core 204.12 x 136.08 um (54% utilization, 1.5:1, long side east-west) in a die of 208.44 x 140.40 um.
[[goal]]
figure = "die_area_um2"
min = 29264
max = 29266
