# ------------------------------------------------------------------
# btb_1_2.toml  sign-off of the release 1.2 metal-only fix
# ------------------------------------------------------------------

include = ["signoff/btb.limits.toml", "signoff/btb.power.toml"]
design  = "design.json"

# Release 1.2 rewires spare cells of the release 1.1 layout: the netlist
# synthesised from the changed RTL, and the rewired layout
[files]
synth = "build/synth12/synth.v"
def   = "build/eco_1_2/final.def"
gds   = "build/eco_1_2/final.gds"

# ------------------------------------------------------------------
# Release 1.1 layout
# ------------------------------------------------------------------

[frozen]
start  = "build/start_1_1/final.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
except = ["spare_g08_flop_0"]
reason = "release 1.2 joins the spare flop spare_g08_flop_0 to the clock leaf net clknet_leaf_40_clk as the register update.tail_call_disable (configuration field update_target[4]), a new sink of the clock tree; no cell is added, moved or resized"

# No cell may change, and the nets routed again are at most those whose
# pins the mapping changed
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 45

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Derived metal stack
# ------------------------------------------------------------------

# The technology LEF and extraction rules come from the M1-to-M7 copy that
# scripts/derive_stack.py writes
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

[[corner]]
name = "SS"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the floorplan, so scan_in and scan_out are rewired by the layout"
