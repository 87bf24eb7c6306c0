# ------------------------------------------------------------------
# btb_1g.toml  sign-off of release 2.0, the 1 GHz grade
# ------------------------------------------------------------------

include = ["signoff/btb_1g.limits.toml", "signoff/btb.power.toml", "signoff/btb.common.toml"]

# The grade's design.json as make writes it beside the patched copy, with
# paths from the project's root and clk at 1.000 ns (see btb_1_1.toml)
design  = "build/btb_1g/design.json"

# The release 1.2 function, laid out by the full flow at 1.000 ns
[files]
synth = "build/btb_1g/synth.v"
def   = "build/btb_1g/final.def"
gds   = "build/btb_1g/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Drop-in outline and pins
# ------------------------------------------------------------------

[frozen]
start  = "build/eco_1_2/final.def"
keep   = ["outline", "pins", "pin_order"]
reason = "the 1 GHz grade is a drop-in for release 1.2: the SoC floorplan takes either grade in the same place, so the die, the core and every pin shape, edge and order stay those of the release 1.2 layout"
