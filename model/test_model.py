import functools
import math
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ovf_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
DRIFT_ROWS = 8192
DRIFT_BOUND = Fraction(DRIFT_ROWS, 1 << 25)   # 8,192 steps, each rounded to within 2^-25
SEAM_BANDS = {0.3: 32, 1.79: 8, 10: 8, 45: 8, -45: 8}
SEAM_SWATHS = 3


@functools.lru_cache(maxsize=None)
def seam_free_width(angle):
    return model.seam_free_width(angle)


# CHECKS

def check_drift(angle, fraction_bits=model.FRACTION):
    radians = math.radians(angle)
    for name, exact in (("row", Fraction(-math.tan(radians / 2))), ("column", Fraction(math.sin(radians)))):
        step = model.round_half_up(exact * (1 << fraction_bits)) << (model.FRACTION - fraction_bits)
        shift = 0
        worst = 0
        for count in range(1, DRIFT_ROWS + 1):
            shift = model.wrap(shift + model.wrap(step, model.STEP_BITS))
            worst = max(worst, abs(Fraction(shift, model.ONE) - count * exact))
        assert worst < DRIFT_BOUND, (
            f"{name} step at {angle} degrees with {fraction_bits} fraction bits drifts {float(worst):.6f} pixel "
            f"over {DRIFT_ROWS} rows, bound {float(DRIFT_BOUND):.6f}")


def check_reassembly(angle, step, bands, swaths=SEAM_SWATHS, seed=1):
    generator = random.Random(seed)
    height = model.TILE * bands
    width = swaths * step
    background = 0x5A
    page = model.Page([[generator.randrange(256) for _ in range(width + 64)] for _ in range(height)], 0, -32)
    sheet = model.Sheet(height, width, background, [page])
    centre = (width / 2, height / 2)

    first, _ = model.settings_for_swath(angle, 0, bands, background, centre)
    whole = model.rotate_sheet(sheet.compose(), first, width)

    joined = [[] for _ in range(height)]
    for swath in range(swaths):
        settings, bases = model.settings_for_swath(angle, swath * step, bands, background, centre)
        words = model.pack_swath(sheet, settings, bases)
        rows = model.rotate_swath(settings, model.take_swath(iter(words), settings))
        for y in range(height):
            joined[y] += rows[y][:step]

    wrong = [(y, x) for y in range(height) for x in range(width) if joined[y][x] != whole[y][x]]
    assert not wrong, (
        f"{len(wrong)} pixels differ from the whole-sheet rotation at {angle} degrees with swaths {step} apart, "
        f"first at row {wrong[0][0]}, column {wrong[0][1]}")


def check_window_distance(angle, shift=0, bands=8):
    # Every weighted read of column X from row R must have X - L(R) within -384 to 511, where the chip's 9-bit
    # column compare equals the window test. A band that serves no output column below W must take the
    # background for every read.
    width = seam_free_width(angle)
    for column in (0, 401):
        settings, bases = model.settings_for_swath(angle, column, bands, centre=(column + 256, 16 * bands))
        lows = [bases[row // model.TILE] + shift + low for row, (low, _, _) in enumerate(model.edge_taps(settings))]
        served, _ = model.served_reads(settings, width)
        for y in range(settings.height):
            _, _, start = model.output_taps(settings, y)
            for x in range(start, start + model.WIDTH):
                for row in model.column_rows(settings, y, x):
                    if 0 <= row < settings.height:
                        distance = x - lows[row]
                        assert -384 <= distance <= 511, (
                            f"read of column {x} from row {row} lies {distance} columns from its window at "
                            f"{angle} degrees")
                        band_rows = range(model.TILE * (row // model.TILE), model.TILE * (row // model.TILE + 1))
                        if all(served[other] is None for other in band_rows):
                            assert not 0 <= distance < model.WIDTH, (
                                f"read of column {x} from row {row} of an unserved band lands in its window at "
                                f"{angle} degrees")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def page_words(pixels, pair_first, pair_last, row_first, row_last):
    return [pixels[row][2 * pair] | (pixels[row][2 * pair + 1] << 8)
            for row in range(row_first, row_last + 1) for pair in range(pair_first, pair_last + 1)]


def case_tiles(writes, inputs):
    # (direction, turn, mirror, clip) of every page tile, and the number of positions with two page tiles
    tiles = []
    shared = 0
    words = iter(inputs)
    for settings in model.committed_settings(writes):
        for _ in range(settings.bands):
            next(words)
            for _ in range(model.POSITIONS):
                count = min(next(words) & 3, 2)
                shared += count == 2
                for _ in range(count):
                    first = next(words)
                    second = next(words)
                    clip = (first & 0xF, (first >> 4) & 0xF, second & 0x1F, (second >> 5) & 0x1F)
                    tiles.append((settings.direction, (first >> 8) & 3, (first >> 12) & 1, clip))
                    if clip[0] <= clip[1] and clip[2] <= clip[3]:
                        for _ in range((clip[1] - clip[0] + 1) * (clip[3] - clip[2] + 1)):
                            next(words)
    return tiles, shared


# ARITHMETIC

class Arithmetic(unittest.TestCase):

    def test_wrap_and_parts(self):
        self.assertEqual(model.wrap(1 << 39), -(1 << 39))
        self.assertEqual(model.wrap((1 << 40) + 5), 5)
        self.assertEqual(model.integer_part(-1), -1)
        self.assertEqual(model.fraction_part(-1), model.ONE - 1)
        self.assertEqual(model.integer_part(5 * model.ONE + 7), 5)

    def test_phase_rounding(self):
        half_step = 1 << 17
        self.assertEqual(model.phase(0), 0)
        self.assertEqual(model.phase(half_step - 1), 0)
        self.assertEqual(model.phase(half_step), 1)
        self.assertEqual(model.phase(model.ONE // 2), 32)
        self.assertEqual(model.phase(model.ONE - half_step - 1), 63)
        self.assertEqual(model.phase(model.ONE - half_step), 64)
        self.assertEqual(model.phase(model.ONE - 1), 64)

    def test_interp(self):
        self.assertEqual(model.interp(17, 200, 0), 17)
        self.assertEqual(model.interp(17, 200, model.ONE - 1), 200)
        self.assertEqual(model.interp(0, 255, model.ONE // 2), 128)
        self.assertEqual(model.interp(255, 0, 1 << 18), 251)
        self.assertEqual(model.interp(1, 2, model.ONE // 2), 2)
        for a in range(0, 256, 15):
            for b in range(0, 256, 17):
                for fraction in range(0, model.ONE, model.ONE // 9):
                    self.assertTrue(min(a, b) <= model.interp(a, b, fraction) <= max(a, b))

    def test_merge_rules(self):
        self.assertEqual(model.merge(0, 90, 10), 10)
        self.assertEqual(model.merge(1, 90, 10), 90)
        self.assertEqual(model.merge(2, 90, 10), 10)
        self.assertEqual(model.merge(3, 90, 10), 50)
        self.assertEqual(model.merge(3, 1, 2), 2)
        self.assertEqual(model.merge(3, 0, 255), 128)


# LINK FRAMING

class Framing(unittest.TestCase):

    def test_settings_writes(self):
        settings, _ = model.settings_for_swath(-12.5, 700, 37, 0x33, centre=(1000.5, 300.25))
        writes = model.settings_writes(settings)
        addresses = [word >> 8 for word in writes[:-1]]
        self.assertEqual(len(writes), 32)
        self.assertEqual(writes[-1], model.COMMIT_WRITE)
        self.assertEqual(addresses, sorted(set(addresses)))
        self.assertEqual(model.committed_settings(writes), [settings])

    def test_four_turns(self):
        page = [[(7 * row + 3 * column) & 0xFF for column in range(32)] for row in range(32)]
        words = [w for row in page for w in (row[2 * p] | (row[2 * p + 1] << 8) for p in range(16))]
        tiles = {}
        for turn in range(4):
            stream = iter([1, 0xF0 | (turn << 8), 31 << 5] + words)
            tiles[turn] = model.take_position(stream, 0)
            for row in range(32):
                for column in range(32):
                    source = model.turn_source(turn, row, column)
                    self.assertEqual(tiles[turn][row][column], page[source[0]][source[1]])

        # Clockwise: the page's first pixel goes to the top right, bottom right and bottom left.
        corner = page[0][0]
        self.assertEqual(tiles[1][0][31], corner)
        self.assertEqual(tiles[2][31][31], corner)
        self.assertEqual(tiles[3][31][0], corner)
        once = tiles[1]
        twice = [[once[31 - column][row] for column in range(32)] for row in range(32)]
        self.assertEqual(twice, tiles[2])

    def test_eight_orientations(self):
        table = {
            (0, 0): lambda row, column: (row, column),
            (0, 1): lambda row, column: (row, 31 - column),
            (1, 0): lambda row, column: (31 - column, row),
            (1, 1): lambda row, column: (31 - column, 31 - row),
            (2, 0): lambda row, column: (31 - row, 31 - column),
            (2, 1): lambda row, column: (31 - row, column),
            (3, 0): lambda row, column: (column, 31 - row),
            (3, 1): lambda row, column: (column, row),
        }
        generator = random.Random(9)
        page = [[generator.randrange(256) for _ in range(32)] for _ in range(32)]
        words = page_words(page, 0, 15, 0, 31)
        tiles = {}
        for (turn, mirror), source in table.items():
            stream = iter([1, 0xF0 | (turn << 8) | (mirror << 12), 31 << 5] + words)
            tiles[turn, mirror] = model.take_position(stream, 0)
            for row in range(32):
                for column in range(32):
                    page_row, page_column = source(row, column)
                    self.assertEqual(tiles[turn, mirror][row][column], page[page_row][page_column])
                    self.assertEqual(model.turn_source(turn, row, column, mirror), (page_row, page_column))
                    self.assertEqual(model.turn_target(turn, page_row, page_column, mirror), (row, column))
        self.assertEqual(len({tuple(map(tuple, tile)) for tile in tiles.values()}), 8)

        # Mirror 0 is revision A's quarter turn, and bits 15:13 stay unused.
        for turn in range(4):
            stream = iter([1, 0xE0F0 | (turn << 8), 31 << 5] + words)
            self.assertEqual(model.take_position(stream, 0), tiles[turn, 0])
            for row in range(32):
                for column in range(32):
                    self.assertEqual(model.turn_source(turn, row, column, 0), model.turn_source(turn, row, column))

    def test_mirror_keeps_page_frame(self):
        # A mirrored tile is the unmirrored tile of the page with its columns reversed, whose clip is reversed too.
        generator = random.Random(10)
        background = 0x3C
        for turn in range(4):
            page = [[generator.randrange(256) for _ in range(32)] for _ in range(32)]
            reversed_page = [line[::-1] for line in page]
            pair_first, pair_last = sorted(generator.sample(range(16), 2))
            row_first, row_last = sorted(generator.sample(range(32), 2))
            rows = row_first | (row_last << 5)

            def tile(pixels, first, last, mirror):
                header = first | (last << 4) | (turn << 8) | (mirror << 12)
                stream = iter([1, header, rows] + page_words(pixels, first, last, row_first, row_last))
                return model.take_position(stream, background)

            mirrored = tile(page, pair_first, pair_last, 1)
            self.assertEqual(mirrored, tile(reversed_page, 15 - pair_last, 15 - pair_first, 0))
            self.assertNotEqual(mirrored, tile(page, pair_first, pair_last, 0))

    def test_clips_and_counts(self):
        background = 0x21
        empty = [3, 0x01F, 31 << 5, 0x0F0, 4 | (1 << 5)]
        stream = iter(empty + [0x5555])
        tile = model.take_position(stream, background)
        self.assertEqual(tile, [[background] * 32 for _ in range(32)])
        self.assertEqual(next(stream), 0x5555)

        pixels = [0x0201, 0x0403]
        for rule, low in ((0, 1), (1, background)):
            stream = iter([1, 0x033 | (rule << 10), 2 | (3 << 5)] + pixels)
            tile = model.take_position(stream, background)
            self.assertEqual(next(stream, None), None)
            expected = [[background] * 32 for _ in range(32)]
            expected[2][6:8] = [low, max(2, low)]
            expected[3][6:8] = [max(3, low), max(4, low)]
            self.assertEqual(tile, expected)

    def pages_sheet(self, seed, mirror):
        generator = random.Random(seed)
        sheet = model.Sheet(96, 300, 0x44)
        for index, (top, left, rows, columns, turn, rule) in enumerate(
                [(3, 11, 70, 41, 0, 0), (0, 52, 96, 45, 1, 1), (17, 97, 61, 37, 2, 2), (9, 120, 80, 57, 3, 3)]):
            size = (rows, columns) if turn % 2 == 0 else (columns, rows)
            pixels = [[generator.randrange(256) for _ in range(size[1])] for _ in range(size[0])]
            sheet.pages.append(model.Page(pixels, top, left, turn, rule, mirror=mirror))
        sheet.pages[3].clip = (2, 45, 1, 75)
        return sheet

    def test_packer_matches_composition(self):
        self.check_packer(self.pages_sheet(5, 0))

    def test_mirrored_packer_matches_composition(self):
        sheet = self.pages_sheet(5, 1)
        self.assertNotEqual(sheet.compose(), self.pages_sheet(5, 0).compose())
        self.check_packer(sheet)

    def check_packer(self, sheet):
        raster = sheet.compose()
        for angle in (3.0, -3.0):
            settings, bases = model.settings_for_swath(angle, 20, 3, sheet.background, centre=(150, 48))
            bands = model.take_swath(iter(model.pack_swath(sheet, settings, bases)), settings)
            for band, (base, rows) in enumerate(bands):
                self.assertEqual(base, bases[band])
                for row in range(32):
                    expected = [raster[32 * band + row][column] if 0 <= column < sheet.width else sheet.background
                                for column in range(base, base + 128)]
                    self.assertEqual(rows[row], expected)


# ROTATION

class Rotation(unittest.TestCase):

    def band_rows(self, bands, seed):
        generator = random.Random(seed)
        return [(0, [[generator.randrange(256) for _ in range(128)] for _ in range(32)]) for _ in range(bands)]

    def test_no_skew(self):
        bands = self.band_rows(2, 6)
        settings = model.Settings(bands=2, background=9)
        rows = model.rotate_swath(settings, bands)
        self.assertEqual(rows, [line for _, band in bands for line in band])

    def test_line_buffer_window(self):
        # The line buffer holds columns 0 to 127. Row shear 2 asking for columns 64 to 191 gets the band's right
        # half and then the background, and so do columns 320 to 447. Columns are compared modulo 512, so columns
        # 512 to 639 read as 0 to 127.
        bands = self.band_rows(1, 7)
        for shift, expected in ((-64, lambda line: line[64:] + [9] * 64), (-320, lambda line: [9] * 128),
                                (-512, lambda line: line)):
            settings = model.Settings(row2_offset=shift << model.FRACTION, bands=1, background=9)
            rows = model.rotate_swath(settings, bands)
            for y in range(32):
                self.assertEqual(rows[y], expected(bands[0][1][y]))

    def test_row_shear_window(self):
        # A half-pixel shift right needs the outer tap on the left with DIRECTION 0 and on the right with 1.
        bands = self.band_rows(1, 8)
        line = bands[0][1][0]
        for direction in (0, 1):
            settings = model.Settings(row1_offset=model.ONE // 2, bands=1, background=9, direction=direction)
            buffer, lows = model.row_shear_one(settings, bands)
            low = 1 if direction else 0
            self.assertEqual(lows, [low] * 32)
            stored = [buffer[0][column % 128] for column in range(low, low + 128)]
            padded = [9] + line + [9]
            expected = [(padded[low + j] + padded[low + j + 1] + 1) >> 1 for j in range(128)]
            self.assertEqual(stored, expected)


    def test_window_distance(self):
        for angle in (0.3, -0.3, 10, -10, 30, -30, 45, -45):
            with self.subTest(angle=angle):
                check_window_distance(angle)

    def test_window_distance_fails_off_base(self):
        with self.assertRaises(AssertionError):
            check_window_distance(45, shift=400)

    def test_unserved_band_fails_near_base(self):
        with self.assertRaises(AssertionError):
            check_window_distance(45, shift=model.FAR)


# SHEAR DRIFT

class Drift(unittest.TestCase):

    def test_drift_24_bits(self):
        for angle in (0.5, 45):
            check_drift(angle)

    def test_drift_64th_pixel_fails(self):
        for angle in (0.5, 45):
            with self.assertRaises(AssertionError):
                check_drift(angle, fraction_bits=6)


# SEAM-FREE SWATHS

class Seams(unittest.TestCase):

    def test_reassembly(self):
        for angle, bands in SEAM_BANDS.items():
            with self.subTest(angle=angle):
                check_reassembly(angle, seam_free_width(angle), bands)

    def test_wider_step_fails(self):
        for angle, bands in SEAM_BANDS.items():
            with self.subTest(angle=angle):
                with self.assertRaises(AssertionError):
                    check_reassembly(angle, seam_free_width(angle) + 2, bands)


# CASE FILES

class Cases(unittest.TestCase):

    def test_cases_match_model(self):
        swath_counts = {"workload_pos45": 1, "workload_neg45": 1, "turns": 1, "residues": 1, "small": 2, "sparse": 1,
                        "back_to_back": 2, "long_neg45": 2, "pause_neg45": 2, "zero_pending": 2, "column_limit": 3,
                        "row_wrap": 1}
        for name in swath_counts:
            with self.subTest(case=name):
                folder = CASES / name
                writes = read_hex(folder / "settings.hex")
                inputs = read_hex(folder / "input.hex")
                outputs = read_hex(folder / "output.hex")
                self.assertEqual(read_hex(folder / "counts.hex"), [len(writes), len(inputs), len(outputs)])
                self.assertEqual(model.run(writes, inputs), outputs)

                swaths = [writes[start:start + 32] for start in range(0, len(writes), 32)]
                self.assertEqual(len(swaths), swath_counts[name])
                for swath in swaths:
                    self.assertEqual(swath[-1], model.COMMIT_WRITE)
                    addresses = [word >> 8 for word in swath[:-1]]
                    self.assertEqual(addresses, sorted(set(addresses)))

    def test_mirror_case(self):
        folder = CASES / "mirror"
        self.assertTrue((folder / "counts.hex").is_file(), f"{folder} is missing, run the tests from the project root")
        writes = read_hex(folder / "settings.hex")
        inputs = read_hex(folder / "input.hex")
        outputs = read_hex(folder / "output.hex")
        self.assertEqual(read_hex(folder / "counts.hex"), [len(writes), len(inputs), len(outputs)])
        self.assertEqual(model.run(writes, inputs), outputs)

        tiles, shared = case_tiles(writes, inputs)
        shown = {(direction, turn, mirror) for direction, turn, mirror, clip in tiles
                 if clip[0] <= clip[1] and clip[2] <= clip[3]}
        odd = [clip for _, _, _, clip in tiles if all(edge % 2 for edge in clip)]
        empty = [clip for _, _, _, clip in tiles if clip[0] > clip[1] or clip[2] > clip[3]]
        self.assertEqual(len(shown), 16)
        self.assertGreater(len(odd), 0)
        self.assertGreater(len(empty), 0)
        self.assertGreater(shared, 0)


if __name__ == "__main__":
    unittest.main()
