# lu_bank GDS from the final DEF

import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
empty_cells = os.environ.get("GDS_EMPTY_CELLS", "").split()

# Read the DEF with the platform's layer map. Cells come in empty, so that
# the kit's layouts fill them below.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + os.environ.get("GDS_MACRO_LEFS", "").split()
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Copy each cell's layout from the kit into the empty cell of its name
filled = set()
for vt in ("R", "L", "SL"):
    library = pya.Layout()
    library.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index() and target.is_empty():
            target.copy_tree(cell)
            filled.add(cell.name)
print(f"gds: {len(filled)} cell layouts copied from the kit")

# Every placed cell must have a layout, except the SRAMs, whose abstracts
# have none in the kit
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in empty_cells:
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
