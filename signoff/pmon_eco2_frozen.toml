# Frozen table of pmon_eco2, written by scripts/eco_frozen.py from the
# start and final DEF; make frozen-check compares it with a new one

[frozen]
start = "build/pnr/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_069410_",
  "_069412_",
  "_084546_",
  "_086536_",
  "_097915_",
  "_097953_",
  "_098475_",
  "_098476_",
  "_099520_",
  "_099521_",
  "_105244_",
  "_105247_",
  "_105351_",
  "_105352_",
  "_105353_",
  "_105354_",
  "_105355_",
  "_107213_",
  "_107214_",
  "_109229_",
  "_109230_",
  "_109234_",
  "_111151_",
  "_111168_",
  "_111170_",
  "_111173_",
  "_111174_",
  "_111175_",
  "_111176_",
  "_111177_",
  "_111178_",
  "_111179_",
  "_111180_",
  "_111181_",
  "_111182_",
  "_111183_",
  "_111239_",
  "_111240_",
  "_111241_",
  "_111242_",
  "_111243_",
  "_111244_",
  "_111245_",
  "_113776_",
  "_113777_",
  "_113778_",
  "_113779_",
  "_113780_",
  "_113781_",
  "_113787_",
  "_113788_",
  "_113789_",
  "_113790_",
  "_113791_",
  "_113792_",
  "_113793_",
  "_113794_",
  "u_regs.events[5]$_SDFF_PP0_",
  "u_regs.status_saturation$_SDFFE_PP0P_",
]
reason = "the 57 removed cells are the dead gates and buffers of the replaced fan-in cones, swept after the new cones took over their registers' data pins; the 2 added flops are the ECO's new registers, placed on existing clock leaves, which the clock tree item counts as added sinks"
