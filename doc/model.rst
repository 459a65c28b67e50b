Reference model
===============

``model/ovf_model.py`` computes, bit for bit, the output link words that the chip gives for a series of APB writes
and input link words. It follows the specification's "Pixel arithmetic" and the interface document's link framing,
compositing and quarter turns. It also holds the functions that stand for the controller's software. It is Python 3.11
with the standard library only.

Model
-----

``run(writes, input_words)`` returns the output words. It takes the same steps as the chip:

- A write of 0x01 to ``COMMIT`` copies the settings registers as one swath's set.
- Each swath reads ``BANDS`` bands: the band word, then four positions in the order that ``DIRECTION`` gives. A
  position starts as ``BACKGROUND``, and each page tile merges its clipped pixels, turned, by its rule.
- Row shear 1 writes every row into a 128-row line buffer at column X mod 128.
- The column shear reads the line buffer at X mod 128, and takes ``BACKGROUND`` where (X - L(R)) mod 512 is 128 or
  more. Row shear 2 gives 128 pixels a row, which leave as 64 words.

Every sum is wrapped at 40 bits and steps are sign-extended from 32 bits. Offsets are accumulated once a row, as the
chip does. The model has no notion of time, so stalls, back-pressure and resets are left to the bench.

We read the text as follows where it leaves a choice:

- The width of a sheet column X (in L(y), M(Y) + i and t(X)) is not given. We take X as a plain integer and use X
  mod 128 and X - L(R) mod 512 in the line buffer. It only matters when X leaves the 16-bit range, which no case
  does.
- (X - B) x 2^24 - s1(y), Y x 2^24 - t(X) and x x 2^24 - s3(Y) wrap at 40 bits like every other sum.
- The seam-free width section counts a lost column for each outer tap. A tap with phase 0 or 64 has no weight, so
  the model counts that column as correct, and some rows keep 127 columns.

Controller functions
--------------------

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``shear_steps(angle)``
     - ``ROW1_STEP`` = ``ROW2_STEP`` = -tan(a/2) and ``COLUMN_STEP`` = sin(a), rounded half up to 24 fraction bits
   * - ``settings_for_swath(angle, column, bands, background, centre, width)``
     - The settings of the swath whose output column 0 is sheet column ``column``, and each band's column base for
       output columns 0 to ``width`` - 1 (W when ``width`` is not given)
   * - ``band_bases(settings, width)``
     - The column bases by the specification's rule in "Throughput"
   * - ``seam_free_width(angle)``
     - W, the step between sheet swaths
   * - ``Sheet``, ``Page``, ``pack_swath(sheet, settings, bases)``
     - The input link words of one swath
   * - ``rotate_sheet(raster, settings, width)``
     - The whole-sheet rotation, with no 128-column window, for comparison

The sheet is turned about a centre point (cx, cy) in sheet pixels. ``ROW1_OFFSET`` is -``ROW1_STEP`` x cy,
``COLUMN_OFFSET`` is -``COLUMN_STEP`` x cx and ``ROW2_OFFSET`` is ``ROW1_OFFSET`` less the swath's column, each
rounded to 24 fraction bits. Only ``ROW2_OFFSET`` changes from swath to swath, and by whole columns, so output column
x of the swath at column c is column c + x of one whole-sheet rotation. ``DIRECTION`` is 1 when ``COLUMN_STEP`` is
positive.

The column bases follow the rule in the specification's "Throughput" section. ``served_reads`` finds, for each
row, the leftmost and rightmost column that the column pass reads from it with weight for output columns 0 to W - 1.
The output rows that read one column form a run, since both edges of that range move one way down the swath, so the
function works per column and fills rows by slices. It takes about 25 ms for an 8,192-row swath.

``band_bases`` places each band with such reads at the rightmost of these columns less the row's last usable window
column (the row's window start plus 127, or 126 where row shear 1's right outer tap has weight), maximized over the
band's rows. Where that base would lose a leftmost read, the reads do not fit one window and the band takes the base
of its leftmost read instead. This never happens at W, since W is found as the width at which every band fits. A band
with no such read takes its nearest served band's base less 200 (``FAR``).

The packer gives each sheet tile position the page tiles of the pages that cover it, in page order. More than two
pages in one position is an error. A clip edge at an odd page column is widened to the whole pair, and the extra pixel
carries the position's present value there (``BACKGROUND`` or the earlier page's result), which every merge rule
keeps.

Seam-free width
---------------

``seam_free_width`` traces indices, not pixel values. For each output pixel it follows the taps with weight back
through row shear 2's window and the line buffer window of each row that the column pass reads. A pixel is wrong
where a tap leaves a window, and a row's width is its number of leading correct columns. W is the smallest width over
every row of an 8,192-row swath, at twelve swath columns (0 to 4,411 in steps of 401, both parities) of a 4,800-column
sheet turned about its centre. The bases depend on W, so the search starts at 128 and, at each swath column, places the
bases for the present W, traces them and narrows W until the trace keeps all of it. A swath column passed at a wider W
still passes at a narrower one, because the reads to hold are fewer and row shear 2's losses do not depend on the bases. ``python3 model/ovf_model.py doc/seam_free_width.rst`` writes the specification's table
in about two minutes. W came out the same at +a and -a for every angle in it.

W is a minimum over these samples, not a bound proven for every centre and column. We ran the same search once more at
two random centres and eight random swath columns each, at 0.3, 1.79, 3, 10, 30, 45, -10 and -45 degrees, and got the
same W at every angle. The table gives W only at its own angles. For a skew in between, the controller should take
the W of the next larger angle, and we have not checked angles in between.

The narrowest rows are rare at small skew. In the swath at sheet column 0 at 0.3 degrees, 76 of the 8,192 rows keep
124 columns and most keep 126, so a short sheet can reassemble at W + 2. The reassembly test therefore uses 1,024 rows at 0.3 degrees.

Cases
-----

``python3 model/make_cases.py`` writes ``tests/cases/`` in about 26 s, from fixed seeds. ``counts.hex`` holds 32-bit
words, the other files 16-bit words. Each swath's settings are 31 writes in address order, one for each byte of
``CONTROL``, ``BACKGROUND``, ``BANDS`` and the six shear registers, then the commit 0x0501. Output words cover all
128 columns, including those past W, where many pixels come from the line buffer's ``BACKGROUND``.

.. list-table::
   :header-rows: 1

   * - Case
     - Angle
     - Bands
     - Content
     - Input words
     - Output words
   * - ``workload_pos45``
     - +45
     - 8
     - Four pages across a 512-column sheet, turns 0 to 3 and rules 0 to 3 from left to right. The first two meet at
       column 171 with complementary clips, the first placed wider than it shows. ``BACKGROUND`` 0x40.
     - 14,546
     - 16,384
   * - ``workload_neg45``
     - -45
     - 8
     - The same pages, with ``DIRECTION`` 0
     - 14,598
     - 16,384
   * - ``turns``
     - +0.3
     - 4
     - Four pages, one for each turn, with partial rows, an empty position, and a rule 3 page that overlaps the
       turn 2 page
     - 7,106
     - 8,192
   * - ``residues``
     - -7
     - 4
     - Column bases 301, 298, 294 and 291. L(y) mod 4 takes all four values, which ``make_cases.py`` checks.
     - 9,042
     - 8,192
   * - ``small``
     - +2
     - 2 and 2
     - Two adjacent swaths at sheet columns 0 and 124 (W at 2 degrees)
     - 8,136
     - 8,192
   * - ``sparse``
     - +2
     - 1
     - One page narrower than a position, so three of the band's four positions are empty. The mbist run takes it
       before test mode, to leave the transposer's output read pointer away from 0.
     - 327
     - 2,048
   * - ``back_to_back``
     - 33.09, then 0
     - 5 and 1
     - The swath of ``settings_for_swath(33.09, 232, 5, centre=(110, 89))`` with every position empty, whose last
       two bands serve no output column, then one band at base 0 with a page tile in every position
     - 2,086
     - 12,288
   * - ``long_neg45``
     - -45, then 0
     - 16 and 1
     - The swath of ``settings_for_swath(-45, 580, 16, centre=(700, 256))``, whose last three bands serve no output
       column, with a page tile in every position and a second in position 1, then one band as above
     - 43,261
     - 34,816
   * - ``pause_neg45``
     - -45, then 0
     - 8 and 1
     - ``workload_neg45``, whose last band serves no output column, then one band as above
     - 16,659
     - 18,432
   * - ``zero_pending``
     - 0
     - 1 and 0
     - One band as above, then the same set with ``BANDS`` 0
     - 2,061
     - 2,048
   * - ``column_limit``
     - none
     - 8, 8 and 4
     - ``COLUMN_STEP`` 0.71875 (``DIRECTION`` 1), -0.71875 (``DIRECTION`` 0) and 0.75 with ``ROW2_STEP`` 0x0003_EAB3.
       Each band's base is the window start M of its middle row, and every position holds a page tile.
     - 41,220
     - 40,960
   * - ``row_wrap``
     - none
     - 1
     - ``COLUMN_OFFSET`` 32,704 and ``COLUMN_STEP`` 1, so t(X) wraps at 16 integer bits in every output row
     - 2,061
     - 2,048

Tests
-----

``python3 model/test_model.py`` runs the 19 tests in about 60 s.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - ``Arithmetic``
     - Wrapping, floor and frac, phase rounding at its boundaries (2^17 - 1 gives 0, 2^17 gives 1, 2^24 - 2^17
       gives 64), interp at phases 0, 32 and 64 and between its taps, the four merge rules
   * - ``Framing``
     - Settings writes in address order with one commit, read back; the four turns against the interface document's
       table and their clockwise corners; empty clips and a count of 3; the packer's words read back equal the
       composed sheet at +3 and -3 degrees
   * - ``Rotation``
     - No skew gives the bands back; the line buffer's window with its 512 modulus; row shear 1's window for both
       ``DIRECTION`` values; every read with weight lies between -384 and 511 columns from its window start at both
       signs of 0.3, 10, 30 and 45 degrees, and no read of a band that serves none of the first W columns lands in its
       window. A band base moved 400 columns fails the first check, and every base moved right by ``FAR`` the second
   * - ``Drift``
     - Shear step drift over 8,192 rows (design review DR1)
   * - ``Seams``
     - Three adjacent swaths at W against one whole-sheet rotation, and at W + 2 (design review DR3)
   * - ``Cases``
     - The model reproduces every committed case word for word, with its counts and settings order

The drift test accumulates each rounded step 8,192 times in the 40-bit sum and compares it with the count times the
exact step. The bound is 8,192 x 2^-25 = 2^-12 pixel. The same check with steps rounded to 1/64 pixel must fail.

.. list-table::
   :header-rows: 1

   * - Angle
     - Step
     - Drift, 24 bits
     - Drift, 1/64 pixel
   * - 0.5
     - Row
     - 0.000059
     - 35.7
   * - 0.5
     - Column
     - 0.000014
     - 56.5
   * - 45
     - Row
     - 0.000198
     - 62.8
   * - 45
     - Column
     - 0.000099
     - 32.6

The seam test fills a sheet three swaths wide with one random page, packs each swath's bands into link words, runs the
model and joins the first W columns of each swath. The joined image must equal the whole-sheet rotation in every
pixel, and the join at W + 2 must not.

.. list-table::
   :header-rows: 1

   * - Angle
     - Rows
     - W
     - Wrong pixels at W
     - Wrong pixels at W + 2
   * - 0.3
     - 1,024
     - 124
     - 0
     - 4,699
   * - 1.79
     - 256
     - 124
     - 0
     - 1,042
   * - 10
     - 256
     - 118
     - 0
     - 202
   * - 45
     - 256
     - 66
     - 0
     - 68
   * - -45
     - 256
     - 66
     - 0
     - 73

Each check was also seen to fail outside its ``assertRaises``: the drift check with 1/64-pixel steps, the join at
W + 2, the window distance with a base moved 400 columns, the unserved band with every base moved by ``FAR``, and the
case test on a copy of ``turns`` with one output bit flipped.

Mirror bit
----------

The model has revision B's mirror bit. ``take_position`` reads bit [12] of tile word 0, and ``turn_source`` and
``turn_target`` take it as a fourth argument that reverses the page column after the turn. ``Page`` has a ``mirror``
field, which ``Page.source`` applies to the page's own width, and the packer sets bit [12] from it. With the bit clear
every function gives revision A's result.

``make_cases.py`` writes the ``mirror`` case with the others. It builds page tiles directly rather than from a
sheet, so that it can send clips with odd edges and empty clips.

.. list-table::
   :header-rows: 1

   * - Case
     - Angle
     - Bands
     - Content
     - Input words
     - Output words
   * - ``mirror``
     - +2 and -2
     - 2 and 2
     - Two swaths, ``DIRECTION`` 1 then 0, each holding all eight orientations with clips whose first and last pairs
       and rows are odd, empty clips by pairs and by rows, an empty position and positions with two page tiles under
       each merge rule. The first swath ends on a position with two page tiles.
     - 6,035
     - 8,192

Four tests of ``test_model.py`` cover the mirror bit.

- ``test_eight_orientations`` checks every sheet pixel of a full tile against the interface document's table of
  eight orientations, that the eight images differ, and that ``mirror`` 0 gives the quarter turn alone.
- ``test_mirror_keeps_page_frame`` checks, for each turn, that a mirrored tile with a random clip equals the
  unmirrored tile of the column-reversed page with the clip's pairs reversed.
- ``test_mirrored_packer_matches_composition`` mirrors the four pages of ``test_packer_matches_composition`` and
  reads the packed words back against the composed sheet at +3 and -3 degrees.
- ``test_mirror_case`` reproduces the ``mirror`` case word for word, and checks that it holds all eight orientations
  in both directions, odd clips, empty clips and positions with two page tiles.

These tests failed on a model without the bit, on a copy whose ``turn_target`` reverses the page row instead of the
column, and on a copy of the ``mirror`` case with one output bit flipped.
