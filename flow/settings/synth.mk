# ------------------------------------------------------------------
# synth.mk  synthesis settings
# ------------------------------------------------------------------

RAS_DEPTH      ?= 40
SYNTH_VT       ?= LVT

# Core clock period in ps and the threshold voltages that the layout may
# place, for the 850 MHz grade; a faster grade sets its own
CLOCK_PERIOD_PS ?= 1176
LAYOUT_VT      ?= $(SYNTH_VT)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN; RVT is read only
# for the driving cell that the constraints name.
DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R
