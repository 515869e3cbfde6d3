# Frozen table of pmon_eco1, written by scripts/eco_frozen.py from the
# start and final DEF; make frozen-check compares it with a new one

[frozen]
start = "build/pnr/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_087502_",
  "_087656_",
  "_087657_",
  "_087658_",
  "_087659_",
  "_087660_",
  "_087661_",
  "_087662_",
  "_087663_",
  "_087664_",
  "_087665_",
  "_087666_",
  "_087667_",
  "_087668_",
  "_099291_",
  "_099292_",
  "_099293_",
  "_100736_",
  "_100737_",
  "_100738_",
  "_109279_",
  "_109280_",
  "_114161_",
  "_114170_",
  "_114171_",
  "_114172_",
  "_114173_",
  "_114316_",
  "_114317_",
  "_114318_",
  "_114319_",
  "_114320_",
  "_114321_",
  "_114322_",
  "_114323_",
  "_114324_",
  "_114325_",
  "_114326_",
  "_114327_",
  "_114328_",
  "_114510_",
  "_114511_",
  "_114512_",
]
reason = "the 43 removed cells are the dead gates and buffers of the replaced fan-in cones, swept after the new cones took over their registers' data pins; the 0 added flops are the ECO's new registers, placed on existing clock leaves, which the clock tree item counts as added sinks"
