import os
import re

import klayout.db as db
import klayout.lay as lay

# Revision B's new cells on its final layout, in the window that holds them, with the cells of revision A as
# outlines. Run with -rd def_file=... -rd edits=... -rd picture=... -rd window=x0,y0,x1,y1 (um).
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ[name] for name in ("TECH_LEF", "STDCELL_LEF", "IO_LEF", "BONDPAD_LEF")] \
    + os.environ["MACRO_LEFS"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1/0)"
lefdef.produce_inst_names = True
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# NEW CELLS
added = set()
for line in open(edits):
    match = re.match(r"added (\S+) ", line)
    if match:
        added.add(match.group(1).replace("\\", ""))
marker = layout.layer(1000, 0, "NEW")
found = 0
for instance in top.each_inst():
    name = str(next(iter(instance.properties().values()), ""))
    if name.replace("\\", "") in added:
        top.shapes(marker).insert(instance.bbox())
        found += 1
print(f"mirror picture: {found} of {len(added)} new cells marked")

# LAYERS
shown = {"OUTLINE": "#909090", "NEW": "#e03020"}
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.name or (properties.source.split()[0].split(".")[0] if properties.source else "")
    matched = None
    for key in shown:
        if name.startswith(key) and "PIN" not in name and "LABEL" not in name:
            matched = key
    properties.visible = matched is not None
    if matched:
        colour = int(shown[matched][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if matched == "NEW" else 1
    view.set_layer_properties(layers, properties)
    layers.next()

x0, y0, x1, y1 = (float(value) for value in window.split(","))
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(picture, 1200, 1200)
