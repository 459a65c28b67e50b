import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import load_view, show_layers

# Revision B's new cells on its final layout, in the window that holds them, with the cells of revision A as
# outlines. Run with -rd def_file=... -rd edits=... -rd picture=... -rd window=x0,y0,x1,y1 (um).
view = load_view(def_file, instance_names=True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# NEW CELLS
added = set()
for line in open(edits):
    match = re.match(r"(added|placed) (\S+) ", line)
    if match:
        added.add(match.group(2).replace("\\", ""))
marker = layout.layer(1000, 0, "NEW")
found = 0
for instance in top.each_inst():
    name = str(next(iter(instance.properties().values()), ""))
    if name.replace("\\", "") in added:
        top.shapes(marker).insert(instance.bbox())
        found += 1
print(f"mirror picture: {found} of {len(added)} new cells marked")

# LAYERS
view.add_missing_layers()
show_layers(view, {"OUTLINE": "#909090", "NEW": "#e03020"}, solid=("NEW",))

x0, y0, x1, y1 = (float(value) for value in window.split(","))
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(picture, 1200, 1200)
