# Manitou-PMON sign-off configuration, ECO 2 alone on the base, for the case that ECO 1 is not approved

include = ["signoff/pmon_eco2.limits.toml", "signoff/pmon_common.toml", "signoff/pmon_modes.toml", "signoff/pmon_eco2_alone_frozen.toml"]
design = "build/eco/pmon_eco2_alone/design.json"
patience = 2

[files]
# The reference netlist: the start level's netlist with the changed registers'
# cones from the patched synthesis (ECO notes, section "Reference netlists")
synth = "build/eco/pmon_eco2_alone/reference.v"
def = "build/eco/pmon_eco2_alone/final.def"
gds = "build/eco/pmon_eco2_alone/final.gds"

# At most 1% of the base's logic instances change, fill and taps not counted: 714, 1% of
# release 1.4's 71,469, which is tighter than 1% of release 1.6's 73,203
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 714
