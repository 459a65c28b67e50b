import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import load_view, show_layers

# Spare cells over the placement of a final DEF, and the wires of the listed nets. Run with -rd def_file=...
# -rd picture=..., and for revision C1 with -rd edits=... (the edit's record: its used spares are drawn apart
# and the nets that it connected are drawn in full) and -rd window=x0,y0,x1,y1 (um).
view = load_view(def_file, instance_names=True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# CELLS
used = set()
nets = set()
edits = globals().get("edits", "")
if edits:
    for line in open(edits):
        match = re.match(r"used (\S+) ", line)
        if match:
            used.add(match.group(1))
        match = re.match(r"(drove|connected \S+ to) (\S+)", line)
        if match:
            nets.add(match.group(2).rstrip(","))
spare_layer = layout.layer(1000, 0, "SPARE")
used_layer = layout.layer(1001, 0, "USED")
counts = {"spare": 0, "used": 0}
for instance in top.each_inst():
    name = str(next(iter(instance.properties().values()), "")).replace("\\", "")
    if name in used:
        top.shapes(used_layer).insert(instance.bbox())
        counts["used"] += 1
    elif name.startswith("spare_"):
        top.shapes(spare_layer).insert(instance.bbox())
        counts["spare"] += 1
print(f"spare picture: {counts['spare']} spare cells, {counts['used']} of {len(used)} used spares marked")

# WIRES
# The DEF reader keeps each wire's net as a property, so the connected nets' routes are copied to one layer.
wire_layer = layout.layer(1002, 0, "WIRES")
if nets:
    wanted = {name.replace("\\", "") for name in nets}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name and info.name.startswith("Metal"):
            for shape in top.shapes(layer_index).each():
                net = ""
                if shape.has_prop_id():
                    net = str(next(iter(shape.properties().values()), "")).replace("\\", "")
                if net in wanted:
                    top.shapes(wire_layer).insert(shape.polygon)

# LAYERS
view.add_missing_layers()
show_layers(view, {"OUTLINE": "#b0b0b0", "SPARE": "#2060e0", "USED": "#e03020", "WIRES": "#109030"},
            solid=("SPARE", "USED", "WIRES"))

# window=auto frames the used spares with 150 um around them.
window = globals().get("window", "")
if window == "auto":
    frame = db.Box()
    for shape in top.shapes(used_layer).each():
        frame += shape.bbox()
    frame = frame.enlarged(int(150 / layout.dbu))
    window = ",".join(str(value * layout.dbu) for value in (frame.left, frame.bottom, frame.right, frame.top))
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(db.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(picture, 1600, 1600)
