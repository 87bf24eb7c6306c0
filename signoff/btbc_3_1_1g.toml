# ------------------------------------------------------------------
# btbc_3_1_1g.toml  sign-off of release 3.1 at 1 GHz
# ------------------------------------------------------------------

include = ["signoff/btbc_1g.limits.toml", "signoff/btbc31.power.toml", "signoff/btb.common.toml"]

# Release 3.1's design.json as make writes it beside the patched copy,
# with paths from the project's root and clk at 1.000 ns (see btb_1_1.toml)
design  = "build/btbc31_1g/design.json"

# The compact derivative with the macro reads and writes cut to those that
# change or feed a result, laid out by the full flow at 1.000 ns
[files]
synth = "build/btbc31_1g/synth.v"
def   = "build/btbc31_1g/final.def"
gds   = "build/btbc31_1g/final.gds"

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
# Outline and pins of release 3.0
# ------------------------------------------------------------------

[frozen]
start  = "build/btbc_1g/final.def"
keep   = ["outline", "pins", "pin_order"]
reason = "release 3.1 replaces release 3.0 in the SoC floorplan: the die, the core and every pin shape, edge and order stay those of the release 3.0 layout, so the block is placed where release 3.0 stood"
