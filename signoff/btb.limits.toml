# ------------------------------------------------------------------
# btb.limits.toml  specification limits of the BTB block
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size, corrected after the first synthesis: 16,982 cells at
# RAS_DEPTH 40, the top of the accepted depth, against an estimate of about
# 50,000 instances. The bound is twice the measured count.
cells = 34000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Power and drop are taken at SS (0.63 V, 100 C), the corner of the targets.
[power]
corner   = "SS"
macro_mw = { fakeram_256x64 = 1.6, fakeram_256x128 = 2.8 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name      = ["fetch_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["redirect_*", "update_*", "retire_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Throughput and latency of the sustained run
# ------------------------------------------------------------------

[[goal]]
figure = "bench_sequential_cycles_per_prediction"
max    = 1.0

[[goal]]
figure = "bench_bubbles_per_taken_branch"
min    = 1.0
max    = 1.0

[[goal]]
figure = "bench_redirect_latency_cycles"
max    = 5

# ------------------------------------------------------------------
# Outline, from RTL freeze
# ------------------------------------------------------------------

# 48% of a 3.5:1 core would be 80.7 um high, below the 84.0 um tag macros.
# The bound is the smallest 3.5:1 die that holds them upright (309.96 x
# 88.56 um). The 48% starting utilization stays an open item.
[[goal]]
figure = "die_area_um2"
max    = 27451
