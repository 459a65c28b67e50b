import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ovf_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
NOTE = "The files in this folder are written by model/make_cases.py from the reference model.\n"


# PAGES

def random_page(generator, rows, columns):
    return [[generator.randrange(256) for _ in range(columns)] for _ in range(rows)]


def place(generator, top, left, rows, columns, turn, rule, visible=None):
    # Rows and columns are the page's size on the sheet. A visible rectangle (top, left, bottom, right on the
    # sheet, inclusive) becomes the page's clip.
    size = (rows, columns) if turn % 2 == 0 else (columns, rows)
    page = model.Page(random_page(generator, *size), top, left, turn, rule)
    if visible is not None:
        first_row, first_column, last_row, last_column = visible
        corners = [page.source(row, column) for row in (first_row, last_row) for column in (first_column, last_column)]
        page_rows = [corner[0] for corner in corners]
        page_columns = [corner[1] for corner in corners]
        page.clip = (min(page_rows), max(page_rows), min(page_columns), max(page_columns))
    return page


def strips(generator, height, edges, turns, rules):
    return [place(generator, 0, left, height, right - left, turn, rule)
            for left, right, turn, rule in zip(edges, edges[1:], turns, rules)]


# CASES

def workload(angle, generator):
    bands = 8
    height = model.TILE * bands
    sheet = model.Sheet(height, 512, background=0x40)

    # Two pages meet at column 171 with complementary clips, the first placed wider than it shows.
    sheet.pages = [
        place(generator, 0, 0, height, 190, 0, 0, visible=(0, 0, height - 1, 170)),
        place(generator, 0, 151, height, 108, 1, 1, visible=(0, 171, height - 1, 258)),
    ]
    sheet.pages += strips(generator, height, [259, 333, 512], [2, 3], [2, 3])

    settings, bases = model.settings_for_swath(angle, 192, bands, sheet.background, centre=(256, height / 2))
    return [(settings, model.pack_swath(sheet, settings, bases))]


def turns(generator):
    bands = 4
    height = model.TILE * bands
    sheet = model.Sheet(height, 256, background=0xC8)

    # Turn 3 overlaps turn 2, so its pixels merge with the page below as well as with the background.
    sheet.pages = [
        place(generator, 40, 37, 80, 41, 0, 0),
        place(generator, 0, 78, height, 35, 1, 0),
        place(generator, 20, 113, 95, 39, 2, 0),
        place(generator, 9, 140, 101, 49, 3, 3, visible=(9, 140, 109, 180)),
    ]
    settings, bases = model.settings_for_swath(0.3, 40, bands, sheet.background, centre=(104, height / 2))
    return [(settings, model.pack_swath(sheet, settings, bases))]


def residues(generator):
    bands = 4
    height = model.TILE * bands
    sheet = model.Sheet(height, 640, background=0x17)
    sheet.pages = [
        place(generator, 0, 250, height, 140, 0, 0),
        place(generator, 0, 390, height, 170, 0, 1),
        place(generator, 50, 305, 40, 36, 1, 3),
    ]
    settings, bases = model.settings_for_swath(-7, 300, bands, sheet.background, centre=(364, height / 2))

    edges = model.edge_taps(settings)
    residues = {(bases[row // model.TILE] + edges[row][0]) % 4 for row in range(height)}
    if residues != {0, 1, 2, 3} or 0 in bases or len(set(bases)) != bands:
        raise ValueError(f"residues case lost its purpose: bases {bases}, residues {sorted(residues)}")
    return [(settings, model.pack_swath(sheet, settings, bases))]


def small(generator):
    bands = 2
    height = model.TILE * bands
    width = model.seam_free_width(2)
    sheet = model.Sheet(height, 2 * width, background=0x80)
    sheet.pages = strips(generator, height, [0, width - 7, 2 * width], [0, 1], [0, 2])
    swaths = []
    for column in (0, width):
        settings, bases = model.settings_for_swath(2, column, bands, sheet.background, centre=(width, height / 2))
        swaths.append((settings, model.pack_swath(sheet, settings, bases)))
    return swaths


def sparse(generator):
    bands = 1
    height = model.TILE * bands
    sheet = model.Sheet(height, 256, background=0x5A)

    # A page narrower than a position leaves the band's other three positions empty.
    sheet.pages = [place(generator, 0, 100, height, 20, 1, 1)]
    settings, bases = model.settings_for_swath(2, 64, bands, sheet.background, centre=(128, height / 2))

    empty = [model.position_words(sheet, 0, bases[0] + model.TILE * position)[0] == 0 for position in range(4)]
    if sum(empty) != 3:
        raise ValueError(f"sparse case lost its purpose: {sum(empty)} empty positions at base {bases[0]}")
    return [(settings, model.pack_swath(sheet, settings, bases))]


def overwrite(generator):
    bands = 24
    height = model.TILE * bands
    sheet = model.Sheet(height, 512, background=0x33)
    sheet.pages = strips(generator, height, [0, 150, 290, 512], [0, 1, 3], [0, 0, 1])
    settings, bases = model.settings_for_swath(45, 192, bands, sheet.background, centre=(256, height / 2))
    return [(settings, model.pack_swath(sheet, settings, bases))]


# REVISION D CASES

def full_tile(generator, rule=0):
    turn = generator.randrange(4)
    words = [0xF0 | (turn << 8) | (rule << 10), 31 << 5]
    return words + [generator.randrange(1 << 16) for _ in range(model.TILE * model.TILE // 2)]


def tiled_swath(generator, settings, bases, doubled=None):
    # Every position holds one page tile with the whole clip, and position `doubled` of each band a second one.
    words = []
    order = (3, 2, 1, 0) if settings.direction else (0, 1, 2, 3)
    for base in bases:
        words.append(base & 0xFFFF)
        for position in order:
            count = 2 if position == doubled else 1
            words.append(count)
            for tile in range(count):
                words += full_tile(generator, generator.randrange(4) if tile else 0)
    return words


def one_band(generator, background):
    settings = model.Settings(bands=1, background=background)
    return settings, tiled_swath(generator, settings, [0])


def unserved_bands(bases):
    served = [band for band, base in enumerate(bases) if all(base != other - model.FAR for other in bases)]
    return [band for band in range(len(bases)) if band not in served]


def back_to_back(generator):
    # The last two bands serve no output column, so the first swath's output can be complete before they are read.
    settings, bases = model.settings_for_swath(33.09, 232, 5, centre=(110, 89))
    if unserved_bands(bases) != [3, 4]:
        raise ValueError(f"back_to_back case lost its unserved bands: bases {bases}")
    words = []
    for base in bases:
        words += [base & 0xFFFF, 0, 0, 0, 0]
    return [(settings, words), one_band(generator, 0x33)]


def long_negative(generator):
    settings, bases = model.settings_for_swath(-45, 580, 16, centre=(700, 256))
    if unserved_bands(bases) != [13, 14, 15]:
        raise ValueError(f"long_neg45 case lost its unserved bands: bases {bases}")
    return [(settings, tiled_swath(generator, settings, bases, doubled=1)), one_band(generator, 0x5C)]


def pause_negative(generator):
    swaths = workload(-45, random.Random(-45))
    bases = model.band_bases(swaths[0][0], model.seam_free_width(-45))
    if unserved_bands(bases) != [7]:
        raise ValueError(f"pause_neg45 case lost its unserved last band: bases {bases}")
    return swaths + [one_band(generator, 0x33)]


def zero_pending(generator):
    settings, words = one_band(generator, 0x33)
    return [(settings, words), (model.Settings(bands=0, background=0x33), [])]


COLUMN_LIMIT = 0x00B80000        # largest |COLUMN_STEP| of a swath of more than four bands


def window_starts(settings):
    # Each band's base is the window start M of its middle row.
    step = model.wrap(settings.row2_step, model.STEP_BITS)
    starts = []
    for band in range(settings.bands):
        shift = model.wrap(settings.row2_offset + (model.TILE * band + model.TILE // 2) * step)
        starts.append((model.wrap(-shift) >> model.FRACTION) & ~1)
    return starts


def column_limit(generator):
    swaths = []
    for bands, column_step, direction, column_offset, background in (
            (8, COLUMN_LIMIT, 1, -48, 0x44),
            (8, -COLUMN_LIMIT, 0, 48, 0xB4),
            (4, 0x00C00000, 1, -48, 0x44)):
        settings = model.Settings(column_offset=column_offset << model.FRACTION, column_step=column_step,
                                  row2_step=0x0003EAB3, bands=bands, direction=direction, background=background)
        swaths.append((settings, tiled_swath(generator, settings, window_starts(settings))))
    return swaths


def row_wrap(generator):
    # t(X) passes 32,767 between columns 63 and 64 of every output row.
    settings = model.Settings(column_offset=0x7FC0 << model.FRACTION, column_step=1 << model.FRACTION, bands=1)
    return [(settings, tiled_swath(generator, settings, [0]))]


# Page tiles of each band position, bands 0 and 1, as (turn, mirror, rule, clip). A clip is first pair, last pair,
# first row and last row in the page frame, and most clip edges are odd. Each swath holds all eight orientations with
# a clip that is not empty. The first swath ends on a position with two page tiles, so the second swath also shows
# that the end of the first one reached the rotation.
MIRROR_SWATHS = (
    (2, 0x6B, (
        ((0, 1, 0, (0, 15, 0, 31)),),
        ((1, 1, 0, (1, 13, 3, 29)), (2, 0, 1, (3, 15, 1, 31))),
        ((2, 1, 0, (5, 11, 7, 25)), (3, 1, 3, (9, 4, 0, 31))),
        ((3, 1, 0, (3, 15, 1, 31)),),
        ((0, 0, 0, (1, 13, 3, 29)), (1, 0, 2, (1, 7, 9, 31))),
        (),
        ((3, 0, 0, (9, 15, 1, 15)), (0, 1, 3, (5, 11, 7, 25))),
        ((1, 1, 1, (0, 15, 21, 6)), (2, 1, 0, (1, 13, 3, 29))),
    )),
    (-2, 0x94, (
        ((3, 1, 0, (1, 13, 3, 29)), (0, 0, 3, (5, 11, 7, 25))),
        ((2, 1, 0, (0, 15, 0, 31)),),
        (),
        ((1, 0, 0, (1, 7, 9, 31)), (1, 1, 1, (9, 15, 1, 15))),
        ((0, 1, 0, (3, 15, 1, 31)),),
        ((2, 0, 2, (9, 4, 0, 31)), (3, 0, 0, (3, 15, 1, 31))),
        ((0, 0, 1, (0, 15, 0, 31)), (2, 0, 2, (1, 13, 3, 29))),
        ((3, 0, 0, (5, 11, 7, 25)), (1, 0, 3, (0, 15, 21, 6))),
    )),
)


def empty_clip(clip):
    pair_first, pair_last, row_first, row_last = clip
    return pair_first > pair_last or row_first > row_last


def page_tile(generator, turn, mirrored, rule, clip):
    pair_first, pair_last, row_first, row_last = clip
    words = [pair_first | (pair_last << 4) | (turn << 8) | (rule << 10) | (mirrored << 12), row_first | (row_last << 5)]
    if not empty_clip(clip):
        count = (pair_last - pair_first + 1) * (row_last - row_first + 1)
        words += [generator.randrange(1 << 16) for _ in range(count)]
    return words


def mirror(generator):
    bands = 2
    swaths = []
    for angle, background, positions in MIRROR_SWATHS:
        shown = {(turn, mirrored) for tiles in positions for turn, mirrored, _, clip in tiles if not empty_clip(clip)}
        if len(shown) != 8:
            raise ValueError(f"mirror swath at {angle} degrees shows {len(shown)} orientations")

        settings, bases = model.settings_for_swath(angle, 0, bands, background, centre=(64, model.TILE))
        order = (3, 2, 1, 0) if settings.direction else (0, 1, 2, 3)
        if not swaths and len(positions[model.POSITIONS * (bands - 1) + order[-1]]) != 2:
            raise ValueError("the first mirror swath does not end on a position with two page tiles")
        words = []
        for band, base in enumerate(bases):
            words.append(base & 0xFFFF)
            for position in order:
                tiles = positions[model.POSITIONS * band + position]
                words.append(len(tiles))
                for tile in tiles:
                    words += page_tile(generator, *tile)
        swaths.append((settings, words))

    if {settings.direction for settings, _ in swaths} != {0, 1}:
        raise ValueError("mirror case lost one of the two directions")
    return swaths


# FILES

def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_case(name, swaths, cases=CASES):
    writes = []
    inputs = []
    for settings, words in swaths:
        writes += model.settings_writes(settings)
        inputs += words
    outputs = model.run(writes, inputs)

    folder = cases / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "counts.hex", [len(writes), len(inputs), len(outputs)], 8)
    write_hex(folder / "settings.hex", writes, 4)
    write_hex(folder / "input.hex", inputs, 4)
    write_hex(folder / "output.hex", outputs, 4)
    return len(writes), len(inputs), len(outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, by default those of tests/cases")
    parser.add_argument("--folder", type=Path, default=CASES)
    options = parser.parse_args()

    cases = {
        "workload_pos45": lambda: workload(45, random.Random(45)),
        "workload_neg45": lambda: workload(-45, random.Random(-45)),
        "turns": lambda: turns(random.Random(3)),
        "residues": lambda: residues(random.Random(4)),
        "small": lambda: small(random.Random(2)),
        "overwrite_pos45": lambda: overwrite(random.Random(45024)),
        "sparse": lambda: sparse(random.Random(5)),
        "mirror": lambda: mirror(random.Random(12)),
        "back_to_back": lambda: back_to_back(random.Random(31)),
        "long_neg45": lambda: long_negative(random.Random(-4516)),
        "pause_neg45": lambda: pause_negative(random.Random(-4531)),
        "zero_pending": lambda: zero_pending(random.Random(20)),
        "column_limit": lambda: column_limit(random.Random(72)),
        "row_wrap": lambda: row_wrap(random.Random(16)),
    }
    names = options.names or list(cases)
    unknown = [name for name in names if name not in cases]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    options.folder.mkdir(parents=True, exist_ok=True)
    if not options.names:
        (options.folder / "README.txt").write_text(NOTE)
    for name in names:
        settings, inputs, outputs = write_case(name, cases[name](), options.folder)
        print(f"{name:16} {settings:6} settings {inputs:7} input {outputs:7} output words")


if __name__ == "__main__":
    main()
