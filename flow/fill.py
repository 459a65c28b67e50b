import os
import sys
import time

import klayout.db as db

input_gds, output_gds = sys.argv[1:3]
started = time.time()

layout = db.Layout()
layout.read(input_gds)
top_name = os.environ["DESIGN_TOP"]
if [cell.name for cell in layout.top_cells()] != [top_name]:
    raise SystemExit(f"fill: {input_gds} must hold exactly one top cell, {top_name}")
top = layout.cell(top_name)


def um(value):
    return int(round(value / layout.dbu))


def box(left, bottom, right, upper):
    return db.Box(um(left), um(bottom), um(right), um(upper))


# LAYERS
EDGE_SEAL = layout.layer(39, 0)
DFPAD = layout.layer(41, 0)
TRANS = layout.layer(26, 0)
NO_METAL_FILL = layout.layer(160, 0)
ACTIV_FILLER = layout.layer(1, 22)
GATPOLY_FILLER = layout.layer(5, 22)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}

# RULES
ROW_HEIGHT = 3.78
SEAL_SPACE = 5.0                # Seal.b
FEOL_SPACE = 1.5                # AFil.i, the widest of the Activ and GatPoly filler spacings
BOND_PAD_SPACE = 12.0           # Pad.d1R
METAL_SPACE = 0.42              # MFil.b, MFil.c
METAL_TRANS_SPACE = 1.0         # MFil.d
METAL_WIDTH = 1.0               # MFil.a1
METAL_PITCH = 5.0               # one fill shape per pitch keeps every shape within MFil.a2


# PATTERNS
# A pattern is an array of one unit over the die, made in a layout of its own and read back flat.
def lattice(shapes_by_layer, pitch_x, pitch_y):
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    unit = scratch.create_cell("unit")
    for name, shapes in shapes_by_layer.items():
        for shape in shapes:
            unit.shapes(scratch.layer(name)).insert(shape)
    die = top.bbox()
    array = scratch.create_cell("array")
    array.insert(db.CellInstArray(unit.cell_index(), db.Trans(), db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                                  die.width() // um(pitch_x) + 1, die.height() // um(pitch_y) + 1))
    regions = {}
    for name in shapes_by_layer:
        regions[name] = db.Region()
        regions[name].insert(array.begin_shapes_rec(scratch.layer(name)))
    return regions


# OUTLINES
# Standard cells are one row high. Taller cells are macros and pads, and a bond pad is told by its dfpad layer.
kinds = {}
cells = db.Region()
blocks = db.Region()
bond_pads = db.Region()
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") or not cell.bbox(EDGE_SEAL).empty():
        kinds[cell.cell_index()] = None
    elif not cell.bbox(DFPAD).empty():
        kinds[cell.cell_index()] = bond_pads
    elif cell.dbbox().height() > 2 * ROW_HEIGHT:
        kinds[cell.cell_index()] = blocks
    else:
        kinds[cell.cell_index()] = cells
for instance in top.each_inst():
    outline = kinds[instance.cell_index]
    if outline is not None:
        outline.insert(instance.bbox())

seal = db.Region(top.begin_shapes_rec(EDGE_SEAL)).merged()
inside_seal = seal.holes().sized(-um(SEAL_SPACE))

# ACTIV AND GATPOLY FILL
# The kit's unit, a 3.4 um Activ square crossed by a 5.0 x 1.4 um GatPoly bar, on a 5 um pitch. Every other column
# is raised by 2.5 um so that the bars of neighbouring columns stay 1.1 um apart. FEOL fill stays off every cell
# outline, so that no device layer is drawn over a cell.
feol_free = inside_seal - cells.sized(um(FEOL_SPACE)) - blocks.sized(um(FEOL_SPACE)) \
    - bond_pads.sized(um(BOND_PAD_SPACE))
feol = lattice({"activ": [box(0.8, 0.8, 4.2, 4.2), box(5.8, 3.3, 9.2, 6.7)],
                "gatpoly": [box(0.0, 1.8, 5.0, 3.2), box(5.0, 4.3, 10.0, 5.7)]}, 10.0, 5.0)
activ = feol["activ"].inside(feol_free)
gatpoly = feol["gatpoly"].inside(feol_free)
top.shapes(ACTIV_FILLER).insert(activ)
top.shapes(GATPOLY_FILLER).insert(gatpoly)
print(f"fill: Activ {activ.count()} shapes, {activ.area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
      f"GatPoly {gatpoly.count()} shapes, {gatpoly.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# METAL FILL
# The kit's filler keeps 1.5 to 2 um between its small squares and leaves the routed logic under 25% on Metal1 to
# Metal3, and the east logic under 25% on Metal4 (two windows in r13). Here open ground gets 3.5 um squares on a
# 5 um grid, as from the kit, and the space that is left between wires is cut on the same grid and opened to the
# minimum width, so that each piece is a fill shape of its own. Opening can leave two parts of one piece closer
# than the spacing rule, and such parts are dropped.
metal_area = inside_seal - blocks.sized(um(METAL_SPACE)) - bond_pads.sized(um(METAL_SPACE))
metal_grid = lattice({"square": [box(0.75, 0.75, 4.25, 4.25)],
                      "cut": [box(-0.21, 0.0, 0.21, 5.0), box(0.0, -0.21, 5.0, 0.21)]}, METAL_PITCH, METAL_PITCH)
space = um(METAL_SPACE)
half_width = um(METAL_WIDTH / 2)
script = f"""
    var free = (_tile & area) - metal.sized({space}) - trans.sized({um(METAL_TRANS_SPACE)}) - blocked;
    var squares = square.inside(free);
    var pieces = (free - squares.sized({space}) - cut).sized({-half_width}).sized({half_width});
    var close = pieces.space_check({space}).polygons + pieces.width_check({2 * half_width}).polygons;
    _output(fill, squares + pieces.not_interacting(close))
"""
# Macros, pads and bond pads keep metal fill out by their outlines, so their own metal is not read. Tiles are a
# multiple of the fill grid, so that no grid cell straddles two tiles.
outlined = [index for index, outline in kinds.items() if outline is blocks or outline is bond_pads]
for name, number in METALS.items():
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = int(os.environ["THREADS"])
    processor.tile_size(400.0, 400.0)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(5.0, 5.0)
    shape_inputs = {"metal": layout.layer(number, 0), "trans": TRANS}
    for input_name, layer_index in shape_inputs.items():
        shapes = top.begin_shapes_rec(layer_index)
        shapes.unselect_cells(outlined)
        processor.input(input_name, shapes)
    blocked = db.Region(top.begin_shapes_rec(layout.layer(number, 23))) \
        + db.Region(top.begin_shapes_rec(layout.layer(number, 24))) + db.Region(top.begin_shapes_rec(NO_METAL_FILL))
    processor.input("blocked", blocked)
    processor.input("square", metal_grid["square"])
    processor.input("cut", metal_grid["cut"])
    processor.var("area", metal_area)
    fill = db.Region()
    processor.output("fill", fill)
    processor.queue(script)
    processor.execute(f"{name} fill")
    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"fill: {name} {fill.count()} shapes, {fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

layout.write(output_gds)
print(f"fill: {output_gds} in {time.time() - started:.0f} s")
