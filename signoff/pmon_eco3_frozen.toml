# Frozen table of pmon_eco3: the taped-out pmon_eco2 keeps its base layers,
# so only wires and vias may change, and nothing is excepted

[frozen]
start = "build/eco/pmon_eco2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
