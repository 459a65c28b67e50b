--- a/model/ovf_model.py
+++ b/model/ovf_model.py
@@ -138,17 +138,23 @@
 
 # COMPOSITING
 
-def turn_source(turn, row, column):
+def turn_source(turn, row, column, mirror=0):
     if turn == 0:
-        return row, column
-    if turn == 1:
-        return TILE - 1 - column, row
-    if turn == 2:
-        return TILE - 1 - row, TILE - 1 - column
-    return column, TILE - 1 - row
+        page_row, page_column = row, column
+    elif turn == 1:
+        page_row, page_column = TILE - 1 - column, row
+    elif turn == 2:
+        page_row, page_column = TILE - 1 - row, TILE - 1 - column
+    else:
+        page_row, page_column = column, TILE - 1 - row
+    if mirror:
+        page_column = TILE - 1 - page_column
+    return page_row, page_column
 
 
-def turn_target(turn, page_row, page_column):
+def turn_target(turn, page_row, page_column, mirror=0):
+    if mirror:
+        page_column = TILE - 1 - page_column
     if turn == 0:
         return page_row, page_column
     if turn == 1:
@@ -184,6 +190,7 @@
         pair_last = (first >> 4) & 0xF
         turn = (first >> 8) & 3
         rule = (first >> 10) & 3
+        mirror = (first >> 12) & 1
         row_first = second & 0x1F
         row_last = (second >> 5) & 0x1F
         if pair_first > pair_last or row_first > row_last:
@@ -197,7 +204,7 @@
                 page[page_row, 2 * pair + 1] = (word >> 8) & 0xFF
 
         for (page_row, page_column), value in page.items():
-            row, column = turn_target(turn, page_row, page_column)
+            row, column = turn_target(turn, page_row, page_column, mirror)
             tile[row][column] = merge(rule, tile[row][column], value)
     return tile
 
@@ -525,6 +532,7 @@
     turn: int = 0
     rule: int = 0
     clip: tuple = None           # first row, last row, first column, last column in the page frame
+    mirror: int = 0              # page columns reversed after the turn
 
     @property
     def size(self):
@@ -542,6 +550,8 @@
             page_row, page_column = height - 1 - down, width - 1 - across
         else:
             page_row, page_column = across, width - 1 - down
+        if self.mirror:
+            page_column = width - 1 - page_column
         if not (0 <= page_row < height and 0 <= page_column < width):
             return None
         if self.clip is not None:
@@ -586,7 +596,7 @@
             for column in range(TILE):
                 source = sheet.pixel_source(page, top + row, left + column)
                 if source is not None:
-                    covered[turn_source(page.turn, row, column)] = page.pixels[source[0]][source[1]]
+                    covered[turn_source(page.turn, row, column, page.mirror)] = page.pixels[source[0]][source[1]]
         if not covered:
             continue
 
@@ -598,12 +608,13 @@
             raise ValueError("page does not cover a rectangle of the tile")
 
         # A pair half outside the page carries the pixel's present value, which every rule keeps.
-        words = [pair_first | (pair_last << 4) | (page.turn << 8) | (page.rule << 10), row_first | (row_last << 5)]
+        header = pair_first | (pair_last << 4) | (page.turn << 8) | (page.rule << 10) | (page.mirror << 12)
+        words = [header, row_first | (row_last << 5)]
         for page_row in range(row_first, row_last + 1):
             for pair in range(pair_first, pair_last + 1):
                 values = []
                 for page_column in (2 * pair, 2 * pair + 1):
-                    row, column = turn_target(page.turn, page_row, page_column)
+                    row, column = turn_target(page.turn, page_row, page_column, page.mirror)
                     value = covered.get((page_row, page_column), tile[row][column])
                     tile[row][column] = merge(page.rule, tile[row][column], value)
                     values.append(value)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,3 +1,4 @@
+import argparse
 import random
 import sys
 from pathlib import Path
@@ -124,13 +125,82 @@
     return [(settings, model.pack_swath(sheet, settings, bases))]
 
 
+# Page tiles of each band position, bands 0 and 1, as (turn, mirror, rule, clip). A clip is first pair, last pair,
+# first row and last row in the page frame, and most clip edges are odd. Each swath holds all eight orientations with
+# a clip that is not empty. The first swath ends on a position with two page tiles, so the second swath also shows
+# that the end of the first one reached the rotation.
+MIRROR_SWATHS = (
+    (2, 0x6B, (
+        ((0, 1, 0, (0, 15, 0, 31)),),
+        ((1, 1, 0, (1, 13, 3, 29)), (2, 0, 1, (3, 15, 1, 31))),
+        ((2, 1, 0, (5, 11, 7, 25)), (3, 1, 3, (9, 4, 0, 31))),
+        ((3, 1, 0, (3, 15, 1, 31)),),
+        ((0, 0, 0, (1, 13, 3, 29)), (1, 0, 2, (1, 7, 9, 31))),
+        (),
+        ((3, 0, 0, (9, 15, 1, 15)), (0, 1, 3, (5, 11, 7, 25))),
+        ((1, 1, 1, (0, 15, 21, 6)), (2, 1, 0, (1, 13, 3, 29))),
+    )),
+    (-2, 0x94, (
+        ((3, 1, 0, (1, 13, 3, 29)), (0, 0, 3, (5, 11, 7, 25))),
+        ((2, 1, 0, (0, 15, 0, 31)),),
+        (),
+        ((1, 0, 0, (1, 7, 9, 31)), (1, 1, 1, (9, 15, 1, 15))),
+        ((0, 1, 0, (3, 15, 1, 31)),),
+        ((2, 0, 2, (9, 4, 0, 31)), (3, 0, 0, (3, 15, 1, 31))),
+        ((0, 0, 1, (0, 15, 0, 31)), (2, 0, 2, (1, 13, 3, 29))),
+        ((3, 0, 0, (5, 11, 7, 25)), (1, 0, 3, (0, 15, 21, 6))),
+    )),
+)
+
+
+def empty_clip(clip):
+    pair_first, pair_last, row_first, row_last = clip
+    return pair_first > pair_last or row_first > row_last
+
+
+def page_tile(generator, turn, mirrored, rule, clip):
+    pair_first, pair_last, row_first, row_last = clip
+    words = [pair_first | (pair_last << 4) | (turn << 8) | (rule << 10) | (mirrored << 12), row_first | (row_last << 5)]
+    if not empty_clip(clip):
+        count = (pair_last - pair_first + 1) * (row_last - row_first + 1)
+        words += [generator.randrange(1 << 16) for _ in range(count)]
+    return words
+
+
+def mirror(generator):
+    bands = 2
+    swaths = []
+    for angle, background, positions in MIRROR_SWATHS:
+        shown = {(turn, mirrored) for tiles in positions for turn, mirrored, _, clip in tiles if not empty_clip(clip)}
+        if len(shown) != 8:
+            raise ValueError(f"mirror swath at {angle} degrees shows {len(shown)} orientations")
+
+        settings, bases = model.settings_for_swath(angle, 0, bands, background, centre=(64, model.TILE))
+        order = (3, 2, 1, 0) if settings.direction else (0, 1, 2, 3)
+        if not swaths and len(positions[model.POSITIONS * (bands - 1) + order[-1]]) != 2:
+            raise ValueError("the first mirror swath does not end on a position with two page tiles")
+        words = []
+        for band, base in enumerate(bases):
+            words.append(base & 0xFFFF)
+            for position in order:
+                tiles = positions[model.POSITIONS * band + position]
+                words.append(len(tiles))
+                for tile in tiles:
+                    words += page_tile(generator, *tile)
+        swaths.append((settings, words))
+
+    if {settings.direction for settings, _ in swaths} != {0, 1}:
+        raise ValueError("mirror case lost one of the two directions")
+    return swaths
+
+
 # FILES
 
 def write_hex(path, words, digits):
     path.write_text("".join(f"{word:0{digits}x}\n" for word in words))
 
 
-def write_case(name, swaths):
+def write_case(name, swaths, cases=CASES):
     writes = []
     inputs = []
     for settings, words in swaths:
@@ -138,7 +208,7 @@
         inputs += words
     outputs = model.run(writes, inputs)
 
-    folder = CASES / name
+    folder = cases / name
     folder.mkdir(parents=True, exist_ok=True)
     write_hex(folder / "counts.hex", [len(writes), len(inputs), len(outputs)], 8)
     write_hex(folder / "settings.hex", writes, 4)
@@ -148,8 +218,11 @@
 
 
 def main():
-    CASES.mkdir(parents=True, exist_ok=True)
-    (CASES / "README.txt").write_text(NOTE)
+    parser = argparse.ArgumentParser()
+    parser.add_argument("names", nargs="*", help="cases to write, by default those of tests/cases")
+    parser.add_argument("--folder", type=Path, default=CASES)
+    options = parser.parse_args()
+
     cases = {
         "workload_pos45": lambda: workload(45, random.Random(45)),
         "workload_neg45": lambda: workload(-45, random.Random(-45)),
@@ -159,8 +232,18 @@
         "overwrite_pos45": lambda: overwrite(random.Random(45024)),
         "sparse": lambda: sparse(random.Random(5)),
     }
-    for name, build in cases.items():
-        settings, inputs, outputs = write_case(name, build())
+    # The mirror case belongs to revision B and is written only when it is named.
+    names = options.names or list(cases)
+    cases["mirror"] = lambda: mirror(random.Random(12))
+    unknown = [name for name in names if name not in cases]
+    if unknown:
+        parser.error(f"unknown case {', '.join(unknown)}")
+
+    options.folder.mkdir(parents=True, exist_ok=True)
+    if not options.names:
+        (options.folder / "README.txt").write_text(NOTE)
+    for name in names:
+        settings, inputs, outputs = write_case(name, cases[name](), options.folder)
         print(f"{name:16} {settings:6} settings {inputs:7} input {outputs:7} output words")
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,6 +11,7 @@
 import ovf_model as model
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
+MIRROR_CASES = Path("eco") / "mirror" / "cases"  # from the project root
 DRIFT_ROWS = 8192
 DRIFT_BOUND = Fraction(DRIFT_ROWS, 1 << 25)   # 8,192 steps, each rounded to within 2^-25
 SEAM_BANDS = {0.3: 32, 1.79: 8, 10: 8, 45: 8, -45: 8}
@@ -93,6 +94,33 @@
     return [int(line, 16) for line in path.read_text().split()]
 
 
+def page_words(pixels, pair_first, pair_last, row_first, row_last):
+    return [pixels[row][2 * pair] | (pixels[row][2 * pair + 1] << 8)
+            for row in range(row_first, row_last + 1) for pair in range(pair_first, pair_last + 1)]
+
+
+def case_tiles(writes, inputs):
+    # (direction, turn, mirror, clip) of every page tile, and the number of positions with two page tiles
+    tiles = []
+    shared = 0
+    words = iter(inputs)
+    for settings in model.committed_settings(writes):
+        for _ in range(settings.bands):
+            next(words)
+            for _ in range(model.POSITIONS):
+                count = min(next(words) & 3, 2)
+                shared += count == 2
+                for _ in range(count):
+                    first = next(words)
+                    second = next(words)
+                    clip = (first & 0xF, (first >> 4) & 0xF, second & 0x1F, (second >> 5) & 0x1F)
+                    tiles.append((settings.direction, (first >> 8) & 3, (first >> 12) & 1, clip))
+                    if clip[0] <= clip[1] and clip[2] <= clip[3]:
+                        for _ in range((clip[1] - clip[0] + 1) * (clip[3] - clip[2] + 1)):
+                            next(words)
+    return tiles, shared
+
+
 # ARITHMETIC
 
 class Arithmetic(unittest.TestCase):
@@ -168,6 +196,60 @@
         twice = [[once[31 - column][row] for column in range(32)] for row in range(32)]
         self.assertEqual(twice, tiles[2])
 
+    def test_eight_orientations(self):
+        table = {
+            (0, 0): lambda row, column: (row, column),
+            (0, 1): lambda row, column: (row, 31 - column),
+            (1, 0): lambda row, column: (31 - column, row),
+            (1, 1): lambda row, column: (31 - column, 31 - row),
+            (2, 0): lambda row, column: (31 - row, 31 - column),
+            (2, 1): lambda row, column: (31 - row, column),
+            (3, 0): lambda row, column: (column, 31 - row),
+            (3, 1): lambda row, column: (column, row),
+        }
+        generator = random.Random(9)
+        page = [[generator.randrange(256) for _ in range(32)] for _ in range(32)]
+        words = page_words(page, 0, 15, 0, 31)
+        tiles = {}
+        for (turn, mirror), source in table.items():
+            stream = iter([1, 0xF0 | (turn << 8) | (mirror << 12), 31 << 5] + words)
+            tiles[turn, mirror] = model.take_position(stream, 0)
+            for row in range(32):
+                for column in range(32):
+                    page_row, page_column = source(row, column)
+                    self.assertEqual(tiles[turn, mirror][row][column], page[page_row][page_column])
+                    self.assertEqual(model.turn_source(turn, row, column, mirror), (page_row, page_column))
+                    self.assertEqual(model.turn_target(turn, page_row, page_column, mirror), (row, column))
+        self.assertEqual(len({tuple(map(tuple, tile)) for tile in tiles.values()}), 8)
+
+        # Mirror 0 is revision A's quarter turn, and bits 15:13 stay unused.
+        for turn in range(4):
+            stream = iter([1, 0xE0F0 | (turn << 8), 31 << 5] + words)
+            self.assertEqual(model.take_position(stream, 0), tiles[turn, 0])
+            for row in range(32):
+                for column in range(32):
+                    self.assertEqual(model.turn_source(turn, row, column, 0), model.turn_source(turn, row, column))
+
+    def test_mirror_keeps_page_frame(self):
+        # A mirrored tile is the unmirrored tile of the page with its columns reversed, whose clip is reversed too.
+        generator = random.Random(10)
+        background = 0x3C
+        for turn in range(4):
+            page = [[generator.randrange(256) for _ in range(32)] for _ in range(32)]
+            reversed_page = [line[::-1] for line in page]
+            pair_first, pair_last = sorted(generator.sample(range(16), 2))
+            row_first, row_last = sorted(generator.sample(range(32), 2))
+            rows = row_first | (row_last << 5)
+
+            def tile(pixels, first, last, mirror):
+                header = first | (last << 4) | (turn << 8) | (mirror << 12)
+                stream = iter([1, header, rows] + page_words(pixels, first, last, row_first, row_last))
+                return model.take_position(stream, background)
+
+            mirrored = tile(page, pair_first, pair_last, 1)
+            self.assertEqual(mirrored, tile(reversed_page, 15 - pair_last, 15 - pair_first, 0))
+            self.assertNotEqual(mirrored, tile(page, pair_first, pair_last, 0))
+
     def test_clips_and_counts(self):
         background = 0x21
         empty = [3, 0x01F, 31 << 5, 0x0F0, 4 | (1 << 5)]
@@ -186,15 +268,26 @@
             expected[3][6:8] = [max(3, low), max(4, low)]
             self.assertEqual(tile, expected)
 
-    def test_packer_matches_composition(self):
-        generator = random.Random(5)
+    def pages_sheet(self, seed, mirror):
+        generator = random.Random(seed)
         sheet = model.Sheet(96, 300, 0x44)
         for index, (top, left, rows, columns, turn, rule) in enumerate(
                 [(3, 11, 70, 41, 0, 0), (0, 52, 96, 45, 1, 1), (17, 97, 61, 37, 2, 2), (9, 120, 80, 57, 3, 3)]):
             size = (rows, columns) if turn % 2 == 0 else (columns, rows)
             pixels = [[generator.randrange(256) for _ in range(size[1])] for _ in range(size[0])]
-            sheet.pages.append(model.Page(pixels, top, left, turn, rule))
+            sheet.pages.append(model.Page(pixels, top, left, turn, rule, mirror=mirror))
         sheet.pages[3].clip = (2, 45, 1, 75)
+        return sheet
+
+    def test_packer_matches_composition(self):
+        self.check_packer(self.pages_sheet(5, 0))
+
+    def test_mirrored_packer_matches_composition(self):
+        sheet = self.pages_sheet(5, 1)
+        self.assertNotEqual(sheet.compose(), self.pages_sheet(5, 0).compose())
+        self.check_packer(sheet)
+
+    def check_packer(self, sheet):
         raster = sheet.compose()
         for angle in (3.0, -3.0):
             settings, bases = model.settings_for_swath(angle, 20, 3, sheet.background, centre=(150, 48))
@@ -314,6 +407,25 @@
                     addresses = [word >> 8 for word in swath[:-1]]
                     self.assertEqual(addresses, sorted(set(addresses)))
 
+    def test_mirror_case(self):
+        folder = MIRROR_CASES / "mirror"
+        self.assertTrue((folder / "counts.hex").is_file(), f"{folder} is missing, run the tests from the project root")
+        writes = read_hex(folder / "settings.hex")
+        inputs = read_hex(folder / "input.hex")
+        outputs = read_hex(folder / "output.hex")
+        self.assertEqual(read_hex(folder / "counts.hex"), [len(writes), len(inputs), len(outputs)])
+        self.assertEqual(model.run(writes, inputs), outputs)
+
+        tiles, shared = case_tiles(writes, inputs)
+        shown = {(direction, turn, mirror) for direction, turn, mirror, clip in tiles
+                 if clip[0] <= clip[1] and clip[2] <= clip[3]}
+        odd = [clip for _, _, _, clip in tiles if all(edge % 2 for edge in clip)]
+        empty = [clip for _, _, _, clip in tiles if clip[0] > clip[1] or clip[2] > clip[3]]
+        self.assertEqual(len(shown), 16)
+        self.assertGreater(len(odd), 0)
+        self.assertGreater(len(empty), 0)
+        self.assertGreater(shared, 0)
+
 
 if __name__ == "__main__":
     unittest.main()
