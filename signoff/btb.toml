# ------------------------------------------------------------------
# btb.toml  sign-off configuration of the btb block
# ------------------------------------------------------------------

include = ["signoff/btb.limits.toml", "signoff/btb.power.toml"]
design  = "design.json"

# Release 1.1 is a functional ECO on the layout of release 1.0: the
# netlist synthesised from the changed RTL, and the patched layout
[files]
synth = "build/btb/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ------------------------------------------------------------------
# Released layout
# ------------------------------------------------------------------

[frozen]
start  = "build/release-1.0/src/build/btb/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
# The register is what the change adds, a new sink of the clock tree, and
# the spare flops are added beside the tree with their clock tied. The
# other names are the cells of the old slot-taken logic that the patch left
# without a load and removed, as listed in the derivation report
# (make eco-except compares the lists).
except = ["update.conditional_enable$_DFFE_PP_",
          "spare_g*_flop_*",
          "_20048_",
          "_20078_",
          "_20079_",
          "_20080_",
          "_20081_",
          "_20082_",
          "_20090_",
          "_20112_",
          "_20117_",
          "_20118_",
          "_20119_",
          "_20120_",
          "_20121_",
          "_20122_",
          "_20137_",
          "_20138_",
          "_20139_",
          "_20141_"]
reason = "release 1.1 adds the register update.conditional_enable (configuration field update_target[3]) on the clock leaf net of its neighbour, adds 64 spare flops whose clock is tied high until a metal-only fix joins one to the tree, and removes 18 cells of the old F1 slot-taken logic that the functional patch left without a load"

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
# scripts/derive_stack.py writes. The kit's rules count M8 and M9 among the
# metal levels, so beside the derived LEF they give other parasitics.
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
