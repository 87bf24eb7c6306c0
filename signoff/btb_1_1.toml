# ------------------------------------------------------------------
# btb_1_1.toml  sign-off configuration of release 1.1
# ------------------------------------------------------------------

include = ["signoff/btb.limits.toml", "signoff/btb.power.toml", "signoff/btb.common.toml",
           "signoff/btb.modes.toml"]

# The patched copy's design.json names its files from the copy's root,
# while sign-off reads every path from the project's root. make writes
# this second one, whose paths point into the copy and whose bench reads
# the copy's own cases through the CASE_DIR define.
design  = "build/eco_1_1/design.json"

# Functional ECO on the layout of release 1.0: the netlist synthesised
# from the patched RTL, and the patched layout
[files]
synth = "build/eco_1_1/synth/synth.v"
def   = "build/eco_1_1/final.def"
gds   = "build/eco_1_1/final.gds"

# ------------------------------------------------------------------
# Released layout
# ------------------------------------------------------------------

[frozen]
start  = "build/btb/final.def"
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
# ECO bounds
# ------------------------------------------------------------------

# Planned for release 1.1: no released cell moved or resized, the patch
# and its spare groups within these counts
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "nets_rerouted"
max    = 300
