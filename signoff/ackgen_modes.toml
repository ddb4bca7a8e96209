# Modes of the 800 MHz release, shared by the release 1.0 layout and its functional ECO

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
