# ------------------------------------------------------------------
# btbc_1g.toml  sign-off of release 3.0, the compact derivative at 1 GHz
# ------------------------------------------------------------------

include = ["signoff/btbc_1g.limits.toml", "signoff/btbc.power.toml", "signoff/btb.common.toml"]

# The derivative's design.json as make writes it beside the patched copy,
# with paths from the project's root and clk at 1.000 ns (see btb_1_1.toml)
design  = "build/btbc_1g/design.json"

# The release 1.2 function with the split tag memories and the gated
# macro clocks, laid out by the full flow at 1.000 ns
[files]
synth = "build/btbc_1g/synth.v"
def   = "build/btbc_1g/final.def"
gds   = "build/btbc_1g/final.gds"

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
# Pin order of the released grades
# ------------------------------------------------------------------

# The derivative has its own outline and pin positions, but every pin keeps
# the name, edge and order along its edge of release 2.0
[frozen]
start  = "build/btb_1g/final.def"
keep   = ["pin_order"]
reason = "the compact derivative keeps the pins of releases 2.0 and 1.3 in the same order along the same edges, so that the SoC's fetch and back-end buses reach it as they reach the released grades; only the outline and the pin positions change"
