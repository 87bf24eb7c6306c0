# ------------------------------------------------------------------
# btb_1_2.toml  sign-off of the release 1.2 metal-only fix
# ------------------------------------------------------------------

include = ["signoff/btb.limits.toml", "signoff/btb.power.toml", "signoff/btb.common.toml",
           "signoff/btb.modes.toml"]

# The patched copy's design.json as make writes it beside the copy, with
# paths from the project's root (see signoff/btb_1_1.toml)
design  = "build/eco_1_2/design.json"

# Release 1.2 rewires spare cells of the release 1.1 layout: the netlist
# synthesised from the changed RTL, and the rewired layout
[files]
synth = "build/eco_1_2/synth/synth.v"
def   = "build/eco_1_2/final.def"
gds   = "build/eco_1_2/final.gds"

# ------------------------------------------------------------------
# Release 1.1 layout
# ------------------------------------------------------------------

[frozen]
start  = "build/eco_1_1/final.def"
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
