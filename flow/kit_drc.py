"""The kit's DRC decks on the layout around the kit's own cells.

The sign-off command holds the kit's pads, bond pads, corners, pad-row fillers and RAMs as black boxes: it checks
the design's shapes against their pins and metal, but not against what is drawn inside them. A shape of the design
that lands on a cell's inner layout, such as a via array over the cell's own vias, is seen only by the kit's decks
on the real layout. This script cuts the kit's cells out of the GDS with a margin of the design's layout around
them and runs the kit's run_drc.py on the cut: the main deck, the extra rules of sg13g2_maximal.drc, and the
off-grid and angle rules, in the kit's default deep mode. The density rules are left out, since a cut has no meaningful density; the sign-off
command judges density on the whole die.

The same decks run on a second cut of the same places that holds the kit's cells alone. A marker of the first cut
counts unless the second has the same marker (the kit's cells on their own, such as a bond pad against its pad
cell), or it comes within --edge um of the cut's edge (a shape that the cut itself sliced). Both kinds are listed
with their counts. The check fails on any counted marker, and on a deck that did not end, a report that is missing
or can't be read, or a cut without shapes.

    kit_drc.py --gds FILE --top CELL --out DIR [--cells REGEX] [--box L,B,R,T] [--margin UM] [--edge UM]
               [--mp N] [--threads N]

Writes DIR/design.gds and DIR/kit_alone.gds, the kit's run folders DIR/design_drc and DIR/kit_alone_drc, and the
summary DIR/kit_drc.txt. Exit 0 only if no counted marker is left.
"""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

KIT_CELLS = r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+|RM_IHPSG13_\w+)$"
CUT_TOP = "kit_cells_cut"
# Layers that every cut must hold: Metal1, TopVia2 and TopMetal2.
NEEDED_LAYERS = ((8, 0), (133, 0), (134, 0))


def fail(message):
    print(f"kit_drc: FAIL: {message}")
    sys.exit(1)


def windows_of(top, pattern, margin, area):
    grow = int(round(margin / top.layout().dbu))
    windows = db.Region()
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if pattern.match(name) and (area is None or instance.bbox().touches(area)):
            windows.insert(instance.bbox().enlarged(grow, grow))
            counts[name] = counts.get(name, 0) + 1
    if not counts:
        fail(f"no kit cell matching {pattern.pattern} is placed in {top.name}")
    windows.merge()
    return windows, counts


def write_cut(layout, source_top, windows, out_gds):
    """Cuts source_top to the windows, keeping the hierarchy, and writes the cut with top cell CUT_TOP."""
    pieces = list(windows.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each())
    if not all(piece.is_box() for piece in pieces):
        fail("a window does not decompose into boxes")
    # Boxes that tile the windows without overlap, so that each shape is cut once.
    boxes = [piece.bbox() for piece in pieces]
    cut = db.Layout()
    cut.dbu = layout.dbu
    for index in layout.layer_indexes():
        cut.insert_layer_at(index, layout.get_info(index))
    cut_top = cut.create_cell(CUT_TOP)
    for index in layout.multi_clip_into(source_top.cell_index(), cut, boxes):
        cut_top.insert(db.CellInstArray(index, db.Trans()))
    for layer, datatype in NEEDED_LAYERS:
        index = cut.find_layer(layer, datatype)
        if index is None or cut_top.begin_shapes_rec(index).at_end():
            fail(f"the cut {out_gds} has no shape on layer {layer}/{datatype}")
    cut.write(out_gds)
    return len(boxes)


def kit_alone(layout, top, pattern):
    """A cell that holds only the kit's cells of top, in their places."""
    alone = layout.create_cell(top.name + "_kit_alone")
    for instance in top.each_inst():
        if pattern.match(instance.cell.name):
            alone.insert(instance.cell_inst)
    return alone


def placements(layout, cell_index, memo):
    """Every transformation that takes the cell into the cut's top cell, one for each placement."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    if cell.name == CUT_TOP:
        memo[cell_index] = [db.ICplxTrans()]
        return memo[cell_index]
    result = []
    for parent in cell.each_parent_inst():
        above = placements(layout, parent.parent_cell_index(), memo)
        for trans in parent.child_inst().cell_inst.each_cplx_trans():
            result.extend(outer * trans for outer in above)
    memo[cell_index] = result
    return result


def read_markers(report, layout):
    """The set of (rule, left, bottom, right, top) of a report's markers, in the top cell's coordinates.

    The decks run in deep mode and report a marker in the cell where they find it, with one example placement. A
    marker is therefore repeated at every placement of its cell, and a cell variant of one orientation only at the
    placements of that orientation."""
    database = rdb.ReportDatabase("kit_drc")
    try:
        database.load(report)
    except Exception as error:
        fail(f"{report} can't be read: {error}")
    memo = {}
    markers = set()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        rdb_cell = database.cell_by_id(item.cell_id())
        cell = layout.cell(rdb_cell.name())
        if cell is None:
            fail(f"{report}: a marker in cell {rdb_cell.name()}, which the cut does not hold")
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_path():
                boxes.append(value.path().bbox())
        if not boxes:
            fail(f"{report}: a marker of {rule} without a shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        variant = rdb_cell.variant()
        if variant and not re.fullmatch(r"[rm]\d+", variant):
            fail(f"{report}: a cell variant {variant!r} of {rdb_cell.name()} that is not an orientation")
        local = box.to_itype(layout.dbu)
        for trans in placements(layout, cell.cell_index(), memo):
            if variant and trans.to_s().split()[0] != variant:
                continue
            placed = local.transformed(trans)
            markers.add((rule, placed.left, placed.bottom, placed.right, placed.top))
    return markers


def run_decks(gds, run_dir, mp, threads):
    """Runs the kit's run_drc.py on gds; returns its markers. Fails on any deck that did not end."""
    # run_drc.py runs in the deck's folder, so its paths must be absolute.
    gds = os.path.abspath(gds)
    run_dir = os.path.abspath(run_dir)
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    os.makedirs(run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*")):
        os.remove(old)
    command = [sys.executable, os.path.join(deck_dir, "run_drc.py"), f"--path={gds}", f"--topcell={CUT_TOP}",
               f"--run_dir={run_dir}", f"--mp={mp}", f"--density_thr={threads}", "--no_density"]
    print("kit_drc: " + " ".join(command), flush=True)
    log_path = os.path.join(run_dir, "run_drc.out")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=deck_dir, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        output = log.read()
    # run_drc.py ends with 1 on markers and on a deck that stopped alike, so its output tells them apart.
    if "generated an exception" in output or "Traceback" in output:
        fail(f"a deck of run_drc.py stopped (exit {result.returncode}); see {log_path}")
    if "Total DRC Run time" not in output:
        fail(f"run_drc.py did not end (exit {result.returncode}); see {log_path}")
    deck_logs = glob.glob(os.path.join(run_dir, f"*_{CUT_TOP}_*.log"))
    if not any(path.endswith("_sg13g2_maximal.log") for path in deck_logs) or len(deck_logs) < 2:
        fail(f"logs of the main and the extra rules are needed in {run_dir}")
    for path in deck_logs:
        with open(path) as deck_log:
            if not re.search(r"completed in [0-9.]+ seconds", deck_log.read()):
                fail(f"the deck of {path} did not end")
    reports = glob.glob(os.path.join(run_dir, "*.lyrdb"))
    if result.returncode != 0 and not reports:
        fail(f"run_drc.py ended with {result.returncode} and wrote no report")
    cut = db.Layout()
    cut.read(gds)
    markers = set()
    for report in reports:
        markers |= read_markers(report, cut)
    return markers, [os.path.basename(report) for report in sorted(reports)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=KIT_CELLS, help="the kit's cells to cut out (a regular expression)")
    parser.add_argument("--box", help="only the kit's cells that touch this box: LEFT,BOTTOM,RIGHT,TOP in um")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--edge", type=float, default=5.0)
    parser.add_argument("--mp", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.edge >= args.margin:
        fail("--edge must be under --margin")
    pattern = re.compile(args.cells)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    area = None
    if args.box:
        area = db.DBox(*[float(value) for value in args.box.split(",")]).to_itype(dbu)
    windows, counts = windows_of(top, pattern, args.margin, area)
    os.makedirs(args.out, exist_ok=True)
    cuts = {"design": top, "kit_alone": kit_alone(layout, top, pattern)}
    found = {}
    for name, cell in cuts.items():
        gds = os.path.join(args.out, f"{name}.gds")
        boxes = write_cut(layout, cell, windows, gds)
        print(f"kit_drc: {sum(counts.values())} kit cells in {boxes} boxes, cut to {gds}", flush=True)
    # The two cuts run side by side, each with half of the parallel deck runs.
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cuts)) as pool:
        futures = {name: pool.submit(run_decks, os.path.join(args.out, f"{name}.gds"),
                                     os.path.join(args.out, f"{name}_drc"), max(1, args.mp // len(cuts)),
                                     args.threads)
                   for name in cuts}
        for name, future in futures.items():
            found[name] = future.result()

    # The band inside the cut's edge, where the cut slices shapes.
    edge_band = windows - windows.sized(-int(round(args.edge / dbu)))
    design, design_reports = found["design"]
    alone, alone_reports = found["kit_alone"]
    tables = {"counted": {}, "kit": {}, "edge": {}}
    for marker in sorted(design):
        rule, left, bottom, right, top_edge = marker
        box = db.Box(left, bottom, right, top_edge)
        if marker in alone:
            kind = "kit"
        elif not db.Region(box.enlarged(1, 1)).interacting(edge_band).is_empty():
            kind = "edge"
        else:
            kind = "counted"
        tables[kind].setdefault(rule, []).append(box)

    lines = [f"The kit's DRC decks on the layout around the kit's cells of {args.gds} (top cell {args.top}).",
             "Kit cells cut out: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())),
             f"Margin {args.margin} um around each cell; density rules left out.",
             "Reports read: design " + ", ".join(design_reports) + "; kit cells alone " + ", ".join(alone_reports),
             f"Markers of the kit's cells alone, in the same places: {len(alone)}", ""]
    titles = (("counted", "Counted markers"),
              ("kit", "Markers that the kit's cells alone give too, not counted"),
              ("edge", f"Markers that come within {args.edge} um of the cut's edge, not counted"))
    for kind, title in titles:
        table = tables[kind]
        lines.append(f"{title}: {sum(len(boxes) for boxes in table.values())}")
        for rule in sorted(table):
            places = "; ".join(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})" for box in table[rule][:3])
            more = " and more" if len(table[rule]) > 3 else ""
            lines.append(f"  {rule}: {len(table[rule])} at {places}{more}")
        lines.append("")
    counted = sum(len(boxes) for boxes in tables["counted"].values())
    lines.append(f"kit_drc: {'PASS' if counted == 0 else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "kit_drc.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(0 if counted == 0 else 1)


if __name__ == "__main__":
    main()
