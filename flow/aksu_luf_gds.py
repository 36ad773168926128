# aksu_luf GDS merge in KLayout

import os
import pya

def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
tech_file = globals()["tech_file"]
lef_files = [os.path.abspath(path) for path in globals()["lef_files"].split()]
layout_files = globals()["layout_files"].split()
empty_cells = globals()["empty_cells"].split()

# Read the routed design with the technology's layer map and the cells'
# LEF geometry, whose size places the mirrored and turned macros. The LEF
# files are given with their full paths, because the reader looks for a
# relative one beside the DEF and, finding none, places each mirrored
# partition one width off.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Give the top's vias names of their own, so that none stands in for a
# via of the partition's layout that has the same name
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = f"{top.name}_{cell.name}"

# Empty every cell below the top but the vias, and mark it to be filled
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(top.name + "_VIA"):
        cell.clear()
        cell.ghost_cell = True

# Fill the ghost cells from the layouts, the partition's first
# A cell that already has a layout is never read again, so the vias of
# the top and the kit cells that the partition brings stay as they are.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layout_files:
    layout.read(path, merge_options)
    print(f"gds: merged {path}")

# Drop the library cells that nothing uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every used cell must now have a layout, but the listed macros, which
# have none in the kit and are kept as empty cells
missing = []
for cell in layout.each_cell():
    if not cell.is_ghost_cell():
        continue
    if cell.name in empty_cells:
        cell.ghost_cell = False
    else:
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(list(layout.each_cell()))} cells")
