# ------------------------------------------------------------------
# synth.mk  synthesis settings
# ------------------------------------------------------------------

RAS_DEPTH      ?= 40
SYNTH_VT       ?= LVT

# DFFHQx4 has no scan twin, so flops must map to DFFHQN; RVT is read only
# for the driving cell that the constraints name.
DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R
