# GDS merge

import re
import sys

import pya

# Read the routed DEF with the technology's layer map
# The technology file names its LEF relative to the DEF's folder, so the
# LEFs are given here in full, or the signal vias would be lost. The cell
# LEFs give each cell its size, without which flipped rows land one row off.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"stream: read {def_file}, {top.child_instances()} instances")

# Empty every cell but the top and the vias, which the cell layouts replace
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for cell_gds in cell_gds_files.split():
    layout.read(cell_gds)
    print(f"stream: merged {cell_gds}")

# Keep the top and what it uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Stop on a cell that stayed empty, except the macros, for which the kit has no layout
allowed = re.compile(empty_cells)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is placed nowhere")
        errors += 1

# Count the vias that came through, since a lost LEF drops them with a warning only
via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"stream: {via_cells} via cells")
if via_cells == 0:
    print("stream: ERROR the layout has no vias")
    errors += 1

if errors:
    print(f"stream: {errors} errors, no GDS written")
    sys.exit(1)
merged.write(out_file)
print(f"stream: wrote {out_file}")
