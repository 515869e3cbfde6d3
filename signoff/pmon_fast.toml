# Manitou-PMON sign-off configuration, speed grade 1.2 GHz (pmon_fast)
# The function of pmon_eco3 (the base with ECO 1, ECO 2 and ECO 3) built from
# the patched RTL in the released footprint, with clk_core at 833 ps in func

include = ["signoff/pmon_fast.limits.toml", "signoff/pmon_common.toml"]
design = "build/fast/design.json"

# One big flat block: every tool gets twice its usual time
patience = 2

[files]
# The level's own synthesis: the ECOs are ordinary logic here
synth = "build/fast/synth/pmon.v"
def = "build/fast/pnr/12_final.def"
gds = "build/fast/pnr/12_final.gds"

# Modes: the constraints read the speed grade's period
[[mode]]
name = "func"
sdc = ["constraints/pmon.sdc"]
vars = { PMON_MODE = "func", PMON_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/pmon.sdc"]
vars = { PMON_MODE = "shift", PMON_CORE_PERIOD = "833" }
