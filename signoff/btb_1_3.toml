# ------------------------------------------------------------------
# btb_1_3.toml  sign-off of release 1.3, the 850 MHz grade on the
#               masks of release 2.0
# ------------------------------------------------------------------

include = ["signoff/btb.limits.toml", "signoff/btb.power.toml", "signoff/btb.common.toml"]

# Release 1.2's design description, as make writes it beside the patched
# copy, with paths from the project's root and clk at 1.176 ns, so that
# every bench run and the power workload run at 850 MHz (see btb_1_1.toml)
design  = "build/btb_1_3/design.json"

# Release 2.0's netlist and layout, copied unchanged by make release-1.3
[files]
synth = "build/btb_1g/synth.v"
def   = "build/btb_1_3/final.def"
gds   = "build/btb_1_3/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Release 2.0 netlist
# ------------------------------------------------------------------

# Both grades share one mask set, so nothing of release 2.0 may change.
# Sign-off refuses release 2.0's final DEF as the start, since it is the
# final layout itself, byte for byte ("frozen.start is the final layout
# itself"): its placement, base layers, pins, pin order, outline and wires
# are held by make release-1.3, which fails unless the DEF has release
# 2.0's sha256 and the GDS release 2.0's digest. The netlist, the clock
# tree and the ports are compared here with release 2.0's final netlist.
[frozen]
start  = "build/btb_1g/final.v"
keep   = ["netlist", "clock_tree", "ports"]
reason = "both speed grades share one mask set: release 1.3 is the 850 MHz grade on the release 2.0 layout, so no cell, connection, clock tree sink or port of release 2.0 may change"

# No cell may be added, removed or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
