"""Writes a copy of a GDS with one TopVia2 cut laid half over a VDD pad's own cut, the fault that the pad
connections once made, and prints the pad's box (LEFT,BOTTOM,RIGHT,TOP in um) for kit_drc.py --box.

    bad_gds.py GOOD.gds TOP BAD.gds
"""

import sys

import klayout.db as db

good, top_name, bad = sys.argv[1:4]
layout = db.Layout()
layout.read(good)
top = layout.cell(top_name)
via = layout.find_layer(133, 0)
if top is None or via is None:
    raise SystemExit(f"bad_gds: no cell {top_name} or no TopVia2 in {good}")
pads = [instance for instance in top.each_inst() if instance.cell.name == "sg13g2_IOPadVdd"]
if not pads:
    raise SystemExit("bad_gds: no sg13g2_IOPadVdd placed")
pad = pads[0]
cuts = db.Region(pad.cell.begin_shapes_rec(via)).transformed(pad.cplx_trans)
if cuts.is_empty():
    raise SystemExit("bad_gds: the VDD pad has no TopVia2 of its own")
cut = next(iter(cuts.each())).bbox()
half = int(round(0.45 / layout.dbu))
top.shapes(via).insert(cut.moved(half, half))
layout.write(bad)
box = pad.bbox().to_dtype(layout.dbu)
print(f"{box.left:.3f},{box.bottom:.3f},{box.right:.3f},{box.top:.3f}")
