# Manitou-PMON sign-off configuration

include = ["signoff/pmon.limits.toml", "signoff/pmon_common.toml", "signoff/pmon_modes.toml"]
design = "design.json"

# One big flat block: every tool gets twice its usual time
patience = 2

[files]
synth = "build/pmon/synth/pmon.v"
def = "build/pnr/12_final.def"
gds = "build/pnr/12_final.gds"
