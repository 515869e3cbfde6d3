# Manitou-PMON sign-off configuration

include = "signoff/pmon.limits.toml"
design = "design.json"

# One big flat block: every tool gets twice its usual time
patience = 2

[files]
synth = "build/pmon/synth/pmon.v"
def = "build/pmon/final/pmon.def"
gds = "build/pmon/final/pmon.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pmon.sdc"]
vars = { PMON_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pmon.sdc"]
vars = { PMON_MODE = "shift" }

# Kit macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "outside pins, each taken through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are stages of a chain and carry shift data"
