# Frozen table of pmon_eco2_alone, written by scripts/eco_frozen.py from the
# start and final DEF; make frozen-check compares it with a new one

[frozen]
start = "build/pnr/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_100167_",
  "_108415_",
  "_108416_",
  "_109091_",
  "_109092_",
  "u_regs.events[5]$_SDFF_PP0_",
  "u_regs.status_saturation$_SDFFE_PP0P_",
]
reason = "the 5 removed cells are the dead gates and buffers of the replaced fan-in cones, swept after the new cones took over their registers' data pins; the 2 added flops are the ECO's new registers, placed on existing clock leaves, which the clock tree item counts as added sinks"
