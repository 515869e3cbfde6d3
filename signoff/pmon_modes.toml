# Manitou-PMON modes of the levels at 1.1 GHz (the base and the ECO levels):
# the constraints' core period stays at its 909 ps default

[[mode]]
name = "func"
sdc = ["constraints/pmon.sdc"]
vars = { PMON_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pmon.sdc"]
vars = { PMON_MODE = "shift" }
