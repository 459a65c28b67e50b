import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ovf_model as model

TILE = model.TILE
WIDTH = model.WIDTH
SETTINGS = ("row1_offset", "row1_step", "column_offset", "column_step", "row2_offset", "row2_step", "bands",
            "direction", "background")
FIELD_BITS = (40, 32, 40, 32, 40, 32, 10, 1, 8)


# SWATHS

def composed_bands(generator, settings, bases):
    return [(base, [[generator.randrange(256) for _ in range(WIDTH)] for _ in range(TILE)]) for base in bases]


def swath(generator, angle, column, bands, background, centre, shift=0):
    settings, bases = model.settings_for_swath(angle, column, bands, background, centre=centre)
    bases = [base + shift for base in bases]
    return settings, composed_bands(generator, settings, bases)


# STREAMS
# One input beat a line: band first, band last, swath last, position first, position last, position (2 bits),
# column base (16 bits) and the pixel pair.

def beats(settings, bands):
    lines = []
    order = (3, 2, 1, 0) if settings.direction else (0, 1, 2, 3)
    for band, (base, rows) in enumerate(bands):
        for step, position in enumerate(order):
            for row in range(TILE):
                for pair in range(TILE // 2):
                    column = TILE * position + 2 * pair
                    flags = ((step == 0) << 4) | ((step == 3) << 3) | ((band == len(bands) - 1 and step == 3) << 2)
                    flags |= ((row == 0 and pair == 0) << 1) | (row == TILE - 1 and pair == TILE // 2 - 1)
                    data = rows[row][column] | (rows[row][column + 1] << 8)
                    lines.append((flags << 34) | (position << 32) | ((base & 0xFFFF) << 16) | data)
    return lines


def settings_lines(settings):
    return [getattr(settings, name) & ((1 << bits) - 1) for name, bits in zip(SETTINGS, FIELD_BITS)]


def write_case(folder, swaths):
    folder.mkdir(parents=True, exist_ok=True)
    inputs = []
    outputs = []
    fields = []
    counts = []
    for settings, bands in swaths:
        words = beats(settings, bands)
        expected = model.row_words(model.rotate_swath(settings, bands))
        inputs += words
        outputs += expected
        fields += settings_lines(settings)
        counts += [len(words), len(expected)]
    (folder / "settings.hex").write_text("".join(f"{value:010x}\n" for value in fields))
    (folder / "input.hex").write_text("".join(f"{value:010x}\n" for value in inputs))
    (folder / "output.hex").write_text("".join(f"{value:04x}\n" for value in outputs))
    (folder / "counts.hex").write_text("".join(f"{value:08x}\n" for value in [len(swaths)] + counts))
    return len(inputs), len(outputs)


# CASES

def cases():
    return {
        "positive45": lambda g: [swath(g, 45, 192, 8, 0x40, (256, 128))],
        "negative45": lambda g: [swath(g, -45, 192, 8, 0x40, (256, 128))],
        "small": lambda g: [swath(g, 0.3, 40, 4, 0xC8, (104, 64))],
        "residues": lambda g: [swath(g, -7, 300, 4, 0x17, (364, 64))],
        "two": lambda g: [swath(g, 2, 0, 2, 0x80, (120, 32)), swath(g, -30, 120, 3, 0x11, (120, 48))],
    }


def main():
    out = Path(sys.argv[1])
    chosen = sys.argv[2:] or list(cases())
    for name in chosen:
        generator = random.Random(name)
        count_in, count_out = write_case(out / name, cases()[name](generator))
        print(f"{name:12} {count_in:7} input beats {count_out:7} output words")


if __name__ == "__main__":
    main()
