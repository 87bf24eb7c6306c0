# ------------------------------------------------------------------
# btbc_3_1.toml  sign-off of release 3.1 at 850 MHz on the 1 GHz masks
# ------------------------------------------------------------------

include = ["signoff/btbc.limits.toml", "signoff/btbc31.power.toml", "signoff/btb.common.toml"]

# Release 3.1's sources without the 1 GHz clock, as make writes them
# beside the patched copy, with clk at 1.176 ns, so that every bench run
# and the power workload run at 850 MHz (see btb_1_1.toml)
design  = "build/btbc31/design.json"

# The 1 GHz layout of release 3.1, copied unchanged by make release-3.1
[files]
synth = "build/btbc31_1g/synth.v"
def   = "build/btbc31/final.def"
gds   = "build/btbc31/final.gds"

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
# The 1 GHz netlist
# ------------------------------------------------------------------

# Both grades share one mask set. The placement, wires, pins and outline
# are held by make release-3.1, which fails unless the copied DEF has the
# released sha256 and the GDS the released digest. The netlist, the clock
# tree and the ports are compared here with the 1 GHz final netlist.
[frozen]
start  = "build/btbc31_1g/final.v"
keep   = ["netlist", "clock_tree", "ports"]
reason = "both speed grades of release 3.1 share one mask set: the 850 MHz grade is the 1 GHz layout, so no cell, connection, clock tree sink or port of it may change"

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
