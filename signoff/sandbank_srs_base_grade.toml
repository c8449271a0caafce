# Settings of the 1.06 GHz grade (releases 1.0 to 2.1): the modes, functional and scan shift
# with both clocks at 100 MHz, with their constraints at 943 ps, and the run whose activity
# gives power
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
