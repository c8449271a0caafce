# Modes of the 1.06 GHz grade (releases 1.0 to 2.1): functional, and scan shift with both
# clocks at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
