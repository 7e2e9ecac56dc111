# Emuwren-ORD sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000: a ceiling on synthesis, not the size target

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals and clocks on M1 to M7

[power]
macro_mw.fakeram_256x128 = 3.0     # each 256x128 reorder-buffer bank
macro_mw.fakeram7_256x32 = 1.2     # each 256x32 reorder-buffer bank

# Clocks by mode. The first entry that matches binds.

[[timing.clock]]
name = ["ck_core"]
modes = ["mode_a"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["ck_core"]
modes = ["mode_b"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["ck_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]
optional = true

[[timing.clock]]
name = ["pclk_g6"]
modes = ["mode_a", "mode_b"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["pclk_g5"]
modes = ["mode_a", "mode_b"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Port budgets by interface and mode, from the mean clock arrival at the registers.

[[timing.port]]
name = ["rp*"]
modes = ["mode_a"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rp*"]
modes = ["mode_b"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rel*", "ack*"]
modes = ["mode_a"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rel*", "ack*"]
modes = ["mode_b"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rp*", "rel*", "ack*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
optional = true

[[timing.port]]
name = ["cfg_*"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["pclk_g6", "pclk_g5", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_release_per_cycle"           # steady-state headers per cycle at the release ports, workload run
min = 1.95

[[goal]]
figure = "bench_max_unblocked_latency_cycles"  # ingress port register to release port register, unblocked headers, every run
max = 12

# Outline, fixed at RTL freeze: 2.5:1 at 54% starting utilization of the frozen netlist

[[goal]]
figure = "die_area_um2"
max = 46300
