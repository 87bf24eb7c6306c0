# ------------------------------------------------------------------
# btb.modes.toml  modes of the 850 MHz grade
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
