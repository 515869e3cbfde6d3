# Frozen table of pmon_eco2, written by scripts/eco_frozen.py from the
# start and final DEF; make frozen-check compares it with a new one

[frozen]
start = "build/pnr/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_084586_",
  "_084587_",
  "_084588_",
  "_084589_",
  "_084590_",
  "_084591_",
  "_084592_",
  "_084593_",
  "_084594_",
  "_084595_",
  "_084602_",
  "_086932_",
  "_086954_",
  "_086955_",
  "_096860_",
  "_099885_",
  "_099886_",
  "_099887_",
  "_100167_",
  "_100416_",
  "_100438_",
  "_105432_",
  "_105437_",
  "_105442_",
  "_105444_",
  "_105446_",
  "_105448_",
  "_105449_",
  "_105450_",
  "_105451_",
  "_105452_",
  "_105453_",
  "_105454_",
  "_105455_",
  "_105456_",
  "_105457_",
  "_105458_",
  "_105459_",
  "_105460_",
  "_105461_",
  "_105462_",
  "_105463_",
  "_108415_",
  "_108416_",
  "_109091_",
  "_109092_",
  "u_regs.events[5]$_SDFF_PP0_",
  "u_regs.status_saturation$_SDFFE_PP0P_",
]
reason = "the 46 removed cells are the dead gates and buffers of the replaced fan-in cones, swept after the new cones took over their registers' data pins; the 2 added flops are the ECO's new registers, placed on existing clock leaves, which the clock tree item counts as added sinks"
