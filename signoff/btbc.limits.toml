# ------------------------------------------------------------------
# btbc.limits.toml  specification limits of the compact derivative, 850 MHz
# ------------------------------------------------------------------

# The compact derivative is the block of the 850 MHz grade (btb.limits.toml)
# with each bank's tags in two 256x64 macros instead of one 256x128 macro,
# twelve 256x64 macros in all, in a die sized for 48% starting utilization.
# Period, uncertainty, port budgets, IR drop, layers, cell bound and the
# throughput goals are the 850 MHz grade's figures, unchanged.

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
macro_mw = { fakeram_256x64 = 1.6 }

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

# The die of a 3.5:1 outline whose core starts at 48% utilization, with the
# twelve macros (8,426.9 um2) and up to 3,000 um2 of synthesized cells
# (release 2.0 synthesized 2,774.6 um2, release 1.0 2,942.7 um2), and the
# 2.16 um core margin of the released layouts. The 48% start itself is
# measured by the project's floorplan check.
[[goal]]
figure = "die_area_um2"
max    = 25500
