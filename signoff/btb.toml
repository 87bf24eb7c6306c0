# ------------------------------------------------------------------
# btb.toml  sign-off configuration of the btb block
# ------------------------------------------------------------------

include = ["signoff/btb.limits.toml", "signoff/btb.power.toml", "signoff/btb.common.toml",
           "signoff/btb.modes.toml"]
design  = "design.json"

# Release 1.0, the frozen design, rebuilt by the full flow
[files]
synth = "build/btb/synth.v"
def   = "build/btb/final.def"
gds   = "build/btb/final.gds"
