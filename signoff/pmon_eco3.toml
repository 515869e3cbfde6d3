# Manitou-PMON sign-off configuration, ECO 3 level (metal-only)

include = ["signoff/pmon_eco3.limits.toml", "signoff/pmon_common.toml", "signoff/pmon_modes.toml", "signoff/pmon_eco3_frozen.toml"]
design = "build/eco/pmon_eco3/design.json"
patience = 2

[files]
# The reference netlist: pmon_eco2's reference with the changed registers'
# cones from the patched synthesis (ECO notes, section "Reference netlists")
synth = "build/eco/pmon_eco3/reference.v"
def = "build/eco/pmon_eco3/final.def"
gds = "build/eco/pmon_eco3/final.gds"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
