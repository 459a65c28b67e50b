import os
import sys

import klayout.db as db

def_file, seal_gds, gds_file = sys.argv[1:4]

# DEF AND CELL LAYOUTS
# LEF paths are given in full, so that the DEF can be streamed from any folder without losing its vias.
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ[name] for name in ("TECH_LEF", "STDCELL_LEF", "IO_LEF", "BONDPAD_LEF")] \
    + os.environ["MACRO_LEFS"].split()
lefdef.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top_name = os.environ["DESIGN_TOP"]
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# The kit's RAM layouts carry a few empty bit-cell wrappers of their own.
empty = [cell.name for cell in streamed.each_cell() if cell.is_empty() and "_BITKIT_" not in cell.name]
if empty:
    raise SystemExit("gds: cells without layout: " + " ".join(sorted(empty)))

# SEAL RING
seal = db.Layout()
seal.read(seal_gds)
seal_top = seal.top_cell()
seal_cell = streamed.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))

streamed.write(gds_file)
print(f"gds: {gds_file} with {streamed.cells()} cells")
