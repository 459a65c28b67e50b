import bisect
import functools
import math
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

# NUMBERS

FRACTION = 24
ONE = 1 << FRACTION
FRACTION_MASK = ONE - 1
OFFSET_BITS = 40
STEP_BITS = 32
TILE = 32
POSITIONS = 4
WIDTH = TILE * POSITIONS
COMMIT_WRITE = 0x0501
WINDOW_MODULUS = 512             # the line buffer compares columns modulo 2^9


def wrap(value, bits=OFFSET_BITS):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def integer_part(value):
    return wrap(value) >> FRACTION


def fraction_part(value):
    return value & FRACTION_MASK


def phase(fraction):
    return (fraction + (1 << 17)) >> 18


def interp(a, b, fraction):
    weight = phase(fraction)
    return (a * (64 - weight) + b * weight + 32) >> 6


def round_half_up(value):
    return math.floor(Fraction(value) + Fraction(1, 2))


# SETTINGS

@dataclass
class Settings:
    row1_offset: int = 0
    row1_step: int = 0
    column_offset: int = 0
    column_step: int = 0
    row2_offset: int = 0
    row2_step: int = 0
    bands: int = 0
    direction: int = 0
    background: int = 0

    @property
    def height(self):
        return TILE * self.bands


# name, address, bytes
REGISTERS = (
    ("direction", 0x06, 1),
    ("background", 0x07, 1),
    ("bands", 0x08, 2),
    ("row1_offset", 0x10, 5),
    ("row1_step", 0x18, 4),
    ("column_offset", 0x20, 5),
    ("column_step", 0x28, 4),
    ("row2_offset", 0x30, 5),
    ("row2_step", 0x38, 4),
)

FIELD_BITS = {
    "direction": 1,
    "background": 8,
    "bands": 10,
    "row1_offset": OFFSET_BITS,
    "row1_step": STEP_BITS,
    "column_offset": OFFSET_BITS,
    "column_step": STEP_BITS,
    "row2_offset": OFFSET_BITS,
    "row2_step": STEP_BITS,
}

SIGNED_FIELDS = ("row1_offset", "row1_step", "column_offset", "column_step", "row2_offset", "row2_step")


def settings_writes(settings):
    writes = []
    for name, address, count in REGISTERS:
        value = getattr(settings, name)
        bits = FIELD_BITS[name]
        if name in SIGNED_FIELDS:
            if wrap(value, bits) != value:
                raise ValueError(f"{name} {value} does not fit {bits} bits")
        elif not 0 <= value < (1 << bits):
            raise ValueError(f"{name} {value} does not fit {bits} bits")
        pattern = value & ((1 << (8 * count)) - 1)
        for index in range(count):
            writes.append(((address + index) << 8) | ((pattern >> (8 * index)) & 0xFF))
    writes.append(COMMIT_WRITE)
    return writes


def committed_settings(writes):
    registers = {}
    committed = []
    for word in writes:
        address = (word >> 8) & 0xFF
        data = word & 0xFF
        if address == 0x05:
            if data & 1:
                committed.append(decode_settings(registers))
            continue
        registers[address] = data
    return committed


def decode_settings(registers):
    values = {}
    for name, address, count in REGISTERS:
        pattern = 0
        for index in range(count):
            pattern |= registers.get(address + index, 0) << (8 * index)
        bits = FIELD_BITS[name]
        pattern &= (1 << bits) - 1
        values[name] = wrap(pattern, bits) if name in SIGNED_FIELDS else pattern
    return Settings(**values)


# COMPOSITING

def turn_source(turn, row, column, mirror=0):
    if turn == 0:
        page_row, page_column = row, column
    elif turn == 1:
        page_row, page_column = TILE - 1 - column, row
    elif turn == 2:
        page_row, page_column = TILE - 1 - row, TILE - 1 - column
    else:
        page_row, page_column = column, TILE - 1 - row
    if mirror:
        page_column = TILE - 1 - page_column
    return page_row, page_column


def turn_target(turn, page_row, page_column, mirror=0):
    if mirror:
        page_column = TILE - 1 - page_column
    if turn == 0:
        return page_row, page_column
    if turn == 1:
        return page_column, TILE - 1 - page_row
    if turn == 2:
        return TILE - 1 - page_row, TILE - 1 - page_column
    return TILE - 1 - page_column, page_row


def merge(rule, old, new):
    if rule == 0:
        return new
    if rule == 1:
        return max(old, new)
    if rule == 2:
        return min(old, new)
    return (old + new + 1) >> 1


# INPUT LINK

def signed16(word):
    return wrap(word & 0xFFFF, 16)


def take_position(words, background):
    tile = [[background] * TILE for _ in range(TILE)]
    count = min(next(words) & 3, 2)
    for _ in range(count):
        first = next(words)
        second = next(words)
        pair_first = first & 0xF
        pair_last = (first >> 4) & 0xF
        turn = (first >> 8) & 3
        rule = (first >> 10) & 3
        mirror = (first >> 12) & 1
        row_first = second & 0x1F
        row_last = (second >> 5) & 0x1F
        if pair_first > pair_last or row_first > row_last:
            continue

        page = {}
        for page_row in range(row_first, row_last + 1):
            for pair in range(pair_first, pair_last + 1):
                word = next(words)
                page[page_row, 2 * pair] = word & 0xFF
                page[page_row, 2 * pair + 1] = (word >> 8) & 0xFF

        for (page_row, page_column), value in page.items():
            row, column = turn_target(turn, page_row, page_column, mirror)
            tile[row][column] = merge(rule, tile[row][column], value)
    return tile


def take_swath(words, settings):
    bands = []
    order = (3, 2, 1, 0) if settings.direction else (0, 1, 2, 3)
    for _ in range(settings.bands):
        base = signed16(next(words))
        rows = [[0] * WIDTH for _ in range(TILE)]
        for position in order:
            tile = take_position(words, settings.background)
            for row in range(TILE):
                rows[row][TILE * position:TILE * (position + 1)] = tile[row]
        bands.append((base, rows))
    return bands


# ROTATION

def row_shear_one(settings, bands):
    background = settings.background
    step = wrap(settings.row1_step, STEP_BITS)
    shift = wrap(settings.row1_offset)
    buffer = []
    lows = []
    for y in range(settings.height):
        base, rows = bands[y // TILE]
        padded = [background] + rows[y % TILE] + [background]
        low = base + integer_part(shift)
        if settings.direction and fraction_part(shift):
            low += 1

        line = [background] * WIDTH
        for column in range(low, low + WIDTH):
            u = wrap(((column - base) << FRACTION) - shift)
            p = u >> FRACTION
            if not -1 <= p <= WIDTH - 1:
                raise ValueError("row shear 1 tap outside the band")
            line[column % WIDTH] = interp(padded[p + 1], padded[p + 2], u & FRACTION_MASK)
        buffer.append(line)
        lows.append(low)
        shift = wrap(shift + step)
    return buffer, lows


def line_buffer(settings, buffer, lows, row, column):
    if not 0 <= row < settings.height:
        return settings.background
    if (column - lows[row]) % WINDOW_MODULUS >= WIDTH:
        return settings.background
    return buffer[row][column % WIDTH]


def column_and_row_shear_two(settings, buffer, lows):
    background = settings.background
    column_step = wrap(settings.column_step, STEP_BITS)
    row_step = wrap(settings.row2_step, STEP_BITS)
    shift = wrap(settings.row2_offset)
    output = []
    for y in range(settings.height):
        start = (wrap(-shift) >> FRACTION) & ~1

        sheared = []
        for column in range(start, start + WIDTH):
            t = wrap(settings.column_offset + column * column_step)
            u = wrap((y << FRACTION) - t)
            row = u >> FRACTION
            a = line_buffer(settings, buffer, lows, row, column)
            b = line_buffer(settings, buffer, lows, row + 1, column)
            sheared.append(interp(a, b, u & FRACTION_MASK))

        line = []
        for x in range(WIDTH):
            u = wrap((x << FRACTION) - shift)
            p = (u >> FRACTION) - start
            a = sheared[p] if 0 <= p < WIDTH else background
            b = sheared[p + 1] if 0 <= p + 1 < WIDTH else background
            line.append(interp(a, b, u & FRACTION_MASK))
        output.append(line)
        shift = wrap(shift + row_step)
    return output


def rotate_swath(settings, bands):
    return column_and_row_shear_two(settings, *row_shear_one(settings, bands))


# OUTPUT LINK

def row_words(rows):
    words = []
    for line in rows:
        for pair in range(WIDTH // 2):
            words.append(line[2 * pair] | (line[2 * pair + 1] << 8))
    return words


def run(writes, input_words):
    words = iter(input_words)
    output = []
    for settings in committed_settings(writes):
        bands = take_swath(words, settings)
        output.extend(row_words(rotate_swath(settings, bands)))
    left = sum(1 for _ in words)
    if left:
        raise ValueError(f"{left} input words after the last swath")
    return output


# CONTROLLER

def shear_steps(angle):
    radians = math.radians(angle)
    row_step = round_half_up(-math.tan(radians / 2) * ONE)
    column_step = round_half_up(math.sin(radians) * ONE)
    return row_step, column_step


def sheet_settings(angle, column, bands, background=0, centre=(0.0, 0.0)):
    row_step, column_step = shear_steps(angle)
    centre_column, centre_row = (Fraction(value) for value in centre)
    row_offset = round_half_up(-row_step * centre_row)
    return Settings(
        row1_offset=row_offset,
        row1_step=row_step,
        column_offset=round_half_up(-column_step * centre_column),
        column_step=column_step,
        row2_offset=row_offset - (column << FRACTION),
        row2_step=row_step,
        bands=bands,
        direction=1 if column_step > 0 else 0,
        background=background,
    )


def edge_taps(settings):
    step = wrap(settings.row1_step, STEP_BITS)
    shift = wrap(settings.row1_offset)
    edges = []
    for _ in range(settings.height):
        low = integer_part(shift)
        if settings.direction and fraction_part(shift):
            low += 1
        usable = []
        for j in (0, WIDTH - 1):
            u = wrap(((low + j) << FRACTION) - shift)
            p = u >> FRACTION
            weight = phase(u & FRACTION_MASK)
            outside = (weight < 64 and not 0 <= p < WIDTH) or (weight > 0 and not 0 <= p + 1 < WIDTH)
            usable.append(j + (1 if j == 0 else -1) if outside else j)
        edges.append((low, usable[0], usable[1]))
        shift = wrap(shift + step)
    return edges


def column_rows(settings, y, column):
    t = wrap(settings.column_offset + column * wrap(settings.column_step, STEP_BITS))
    u = wrap((y << FRACTION) - t)
    row = u >> FRACTION
    weight = phase(u & FRACTION_MASK)
    rows = []
    if weight < 64:
        rows.append(row)
    if weight > 0:
        rows.append(row + 1)
    return rows


def output_taps(settings, y):
    shift = wrap(settings.row2_offset + y * wrap(settings.row2_step, STEP_BITS))
    u = wrap(-shift)
    weight = phase(u & FRACTION_MASK)
    start = (u >> FRACTION) & ~1
    return u >> FRACTION, weight, start


def served_reads(settings, width):
    height = settings.height
    lefts = []
    rights = []
    for y in range(height):
        first, weight, start = output_taps(settings, y)
        left = first if weight < 64 else first + 1
        right = first + width - 1 + (1 if weight > 0 else 0)
        lefts.append(max(left, start))
        rights.append(min(right, start + WIDTH - 1))

    # Both edges move one way down the swath, so the output rows that read one column are a run, found by bisection.
    ordered = list(range(height)) if lefts[-1] >= lefts[0] else list(range(height - 1, -1, -1))
    left_edges = [lefts[y] for y in ordered]
    right_edges = [rights[y] for y in ordered]
    column_step = wrap(settings.column_step, STEP_BITS)
    spans = []
    for column in range(min(lefts), max(rights) + 1):
        first_index = bisect.bisect_left(right_edges, column)
        last_index = bisect.bisect_right(left_edges, column) - 1
        if first_index > last_index:
            continue
        top = min(ordered[first_index], ordered[last_index])
        bottom = max(ordered[first_index], ordered[last_index])

        # Y x 2^24 - t(X) has no 40-bit wrap here, as in seam_width.
        t = wrap(settings.column_offset + column * column_step)
        if abs(t) >= 1 << (OFFSET_BITS - 2):
            raise ValueError("column shift too large for the column bases")
        rows = (-t) >> FRACTION
        weight = phase((-t) & FRACTION_MASK)
        first_row = max(top + rows + (0 if weight < 64 else 1), 0)
        last_row = min(bottom + rows + (1 if weight > 0 else 0), height - 1)
        if first_row <= last_row:
            spans.append((column, first_row, last_row))

    lowest = [None] * height
    highest = [None] * height
    for column, first_row, last_row in reversed(spans):
        lowest[first_row:last_row + 1] = [column] * (last_row - first_row + 1)
    for column, first_row, last_row in spans:
        highest[first_row:last_row + 1] = [column] * (last_row - first_row + 1)
    return lowest, highest


FAR = 200                        # base shift that puts every read of an unserved band out of its window


def band_bases(settings, width):
    lowest, highest = served_reads(settings, width)
    edges = edge_taps(settings)
    bases = [None] * settings.bands
    for band in range(settings.bands):
        rows = [row for row in range(TILE * band, TILE * (band + 1)) if lowest[row] is not None]
        if not rows:
            continue
        leftmost = min(lowest[row] - edges[row][0] - edges[row][1] for row in rows)
        rightmost = max(highest[row] - edges[row][0] - edges[row][2] for row in rows)
        bases[band] = rightmost if rightmost <= leftmost else leftmost

    served = [band for band in range(settings.bands) if bases[band] is not None]
    for band in range(settings.bands):
        if bases[band] is None:
            nearest = min(served, key=lambda other: abs(other - band)) if served else None
            bases[band] = bases[nearest] - FAR if nearest is not None else 0
    for base in bases:
        if wrap(base, 16) != base:
            raise ValueError(f"column base {base} does not fit 16 bits")
    return bases


def settings_for_swath(angle, column, bands, background=0, centre=(0.0, 0.0), width=None):
    settings = sheet_settings(angle, column, bands, background, centre)
    if width is None:
        width = seam_free_width(angle)
    return settings, band_bases(settings, width)


# SEAM-FREE WIDTH

def seam_width(settings, bases, limit=WIDTH):
    height = settings.height
    lows = []
    highs = []
    for row, (low, first_usable, last_usable) in enumerate(edge_taps(settings)):
        base = bases[row // TILE]
        lows.append(base + low + first_usable)
        highs.append(base + low + last_usable)

    # Y x 2^24 - t(X) has no 40-bit wrap here, so its integer part is Y + floor(-t(X)) and its fraction is that
    # of -t(X). Both are kept per column to save time.
    column_step = wrap(settings.column_step, STEP_BITS)
    columns = {}

    for y in range(height):
        first, weight, start = output_taps(settings, y)
        left = first if weight < 64 else first + 1
        right = first + limit - 1 + (1 if weight > 0 else 0)
        for column in range(left, right + 1):
            good = start <= column < start + WIDTH
            if good:
                entry = columns.get(column)
                if entry is None:
                    t = wrap(settings.column_offset + column * column_step)
                    if abs(t) >= 1 << (OFFSET_BITS - 2):
                        raise ValueError("column shift too large for the seam search")
                    entry = columns[column] = ((-t) >> FRACTION, phase((-t) & FRACTION_MASK))
                row = y + entry[0]
                if entry[1] < 64 and 0 <= row < height and not lows[row] <= column <= highs[row]:
                    good = False
                row += 1
                if entry[1] > 0 and 0 <= row < height and not lows[row] <= column <= highs[row]:
                    good = False
            if not good:
                x = column - first - 1 if weight > 0 else column - first
                limit = min(limit, max(x, 0))
                break
    return limit


SHEET_HEIGHT = 8192
SHEET_WIDTH = 4800
SAMPLE_COLUMNS = tuple(range(0, SHEET_WIDTH, 401))


@functools.lru_cache(maxsize=None)
def seam_free_width(angle, height=SHEET_HEIGHT, columns=SAMPLE_COLUMNS, centre=None):
    if centre is None:
        centre = (SHEET_WIDTH / 2, height / 2)
    width = WIDTH
    for column in columns:
        settings = sheet_settings(angle, column, height // TILE, centre=centre)
        while True:
            limit = seam_width(settings, band_bases(settings, width), width)
            if limit == width:
                break
            width = limit
    return width


# SHEET

@dataclass
class Page:
    pixels: list                 # rows of the page in its own frame
    top: int                     # sheet row and column of the turned page's first pixel
    left: int
    turn: int = 0
    rule: int = 0
    clip: tuple = None           # first row, last row, first column, last column in the page frame
    mirror: int = 0              # page columns reversed after the turn

    @property
    def size(self):
        return len(self.pixels), len(self.pixels[0])

    def source(self, row, column):
        height, width = self.size
        down = row - self.top
        across = column - self.left
        if self.turn == 0:
            page_row, page_column = down, across
        elif self.turn == 1:
            page_row, page_column = height - 1 - across, down
        elif self.turn == 2:
            page_row, page_column = height - 1 - down, width - 1 - across
        else:
            page_row, page_column = across, width - 1 - down
        if self.mirror:
            page_column = width - 1 - page_column
        if not (0 <= page_row < height and 0 <= page_column < width):
            return None
        if self.clip is not None:
            row_first, row_last, column_first, column_last = self.clip
            if not (row_first <= page_row <= row_last and column_first <= page_column <= column_last):
                return None
        return page_row, page_column


@dataclass
class Sheet:
    height: int
    width: int
    background: int = 0
    pages: list = field(default_factory=list)

    def pixel_source(self, page, row, column):
        if not (0 <= row < self.height and 0 <= column < self.width):
            return None
        return page.source(row, column)

    def compose(self):
        raster = [[self.background] * self.width for _ in range(self.height)]
        for page in self.pages:
            for row in range(self.height):
                line = raster[row]
                for column in range(self.width):
                    source = page.source(row, column)
                    if source is not None:
                        line[column] = merge(page.rule, line[column], page.pixels[source[0]][source[1]])
        return raster


# PACKER

def position_words(sheet, top, left):
    tile = [[sheet.background] * TILE for _ in range(TILE)]
    tiles = []
    for page in sheet.pages:
        covered = {}
        for row in range(TILE):
            for column in range(TILE):
                source = sheet.pixel_source(page, top + row, left + column)
                if source is not None:
                    covered[turn_source(page.turn, row, column, page.mirror)] = page.pixels[source[0]][source[1]]
        if not covered:
            continue

        rows = [page_row for page_row, _ in covered]
        columns = [page_column for _, page_column in covered]
        row_first, row_last = min(rows), max(rows)
        pair_first, pair_last = min(columns) // 2, max(columns) // 2
        if len(covered) != (row_last - row_first + 1) * (max(columns) - min(columns) + 1):
            raise ValueError("page does not cover a rectangle of the tile")

        # A pair half outside the page carries the pixel's present value, which every rule keeps.
        header = pair_first | (pair_last << 4) | (page.turn << 8) | (page.rule << 10) | (page.mirror << 12)
        words = [header, row_first | (row_last << 5)]
        for page_row in range(row_first, row_last + 1):
            for pair in range(pair_first, pair_last + 1):
                values = []
                for page_column in (2 * pair, 2 * pair + 1):
                    row, column = turn_target(page.turn, page_row, page_column, page.mirror)
                    value = covered.get((page_row, page_column), tile[row][column])
                    tile[row][column] = merge(page.rule, tile[row][column], value)
                    values.append(value)
                words.append(values[0] | (values[1] << 8))
        tiles.append(words)

    if len(tiles) > 2:
        raise ValueError(f"{len(tiles)} pages meet in the position at row {top}, column {left}")
    return [len(tiles)] + [word for words in tiles for word in words]


def pack_swath(sheet, settings, bases):
    words = []
    order = (3, 2, 1, 0) if settings.direction else (0, 1, 2, 3)
    for band, base in enumerate(bases):
        words.append(base & 0xFFFF)
        for position in order:
            words.extend(position_words(sheet, TILE * band, base + TILE * position))
    return words


# WHOLE-SHEET ROTATION

def rotate_sheet(raster, settings, width):
    background = settings.background
    height = len(raster)
    sheet_width = len(raster[0])
    row_step = wrap(settings.row1_step, STEP_BITS)
    column_step = wrap(settings.column_step, STEP_BITS)
    row1_shifts = [wrap(settings.row1_offset + y * row_step) for y in range(height)]
    sheared_rows = [dict() for _ in range(height)]

    def row_sheared(y, column):
        if not 0 <= y < height:
            return background
        line = sheared_rows[y]
        value = line.get(column)
        if value is None:
            u = wrap((column << FRACTION) - row1_shifts[y])
            p = u >> FRACTION
            a = raster[y][p] if 0 <= p < sheet_width else background
            b = raster[y][p + 1] if 0 <= p + 1 < sheet_width else background
            value = line[column] = interp(a, b, u & FRACTION_MASK)
        return value

    output = []
    shift = wrap(settings.row2_offset)
    row2_step = wrap(settings.row2_step, STEP_BITS)
    for y in range(height):
        sheared = {}
        line = []
        for x in range(width):
            u = wrap((x << FRACTION) - shift)
            taps = []
            for column in (u >> FRACTION, (u >> FRACTION) + 1):
                if column not in sheared:
                    t = wrap(settings.column_offset + column * column_step)
                    v = wrap((y << FRACTION) - t)
                    row = v >> FRACTION
                    sheared[column] = interp(row_sheared(row, column), row_sheared(row + 1, column),
                                             v & FRACTION_MASK)
                taps.append(sheared[column])
            line.append(interp(taps[0], taps[1], u & FRACTION_MASK))
        output.append(line)
        shift = wrap(shift + row2_step)
    return output


# WIDTH TABLE

TABLE_ANGLES = (0.3, 0.5, 1, 1.79, 2, 3, 5, 7, 10, 15, 20, 30, 40, 45)


def width_table():
    lines = [
        ".. Written by model/ovf_model.py (python3 model/ovf_model.py doc/seam_free_width.rst).",
        "",
        ".. list-table:: Seam-free width W",
        "   :header-rows: 1",
        "",
        "   * - Angle (degrees)",
        "     - W at +a",
        "     - W at -a",
    ]
    for angle in TABLE_ANGLES:
        lines += [f"   * - {angle}", f"     - {seam_free_width(angle)}", f"     - {seam_free_width(-angle)}"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    table = width_table()
    if len(sys.argv) > 1:
        Path(sys.argv[1]).write_text(table)
    else:
        print(table, end="")
