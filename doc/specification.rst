Overfall-RIE specification
==========================

Overfall-RIE rotates and imposes one colorant plane of a printer's sheet. The controller FPGA sends 8-bit contone
pages as 32x32 tiles. The chip turns each page tile by its quarter turn, composites the pages into the sheet frame,
corrects the sheet's skew with a row, column, row shear rotation and streams 128-pixel sheet swath rows back. It is one
flat chip on IHP SG13G2 at 115 MHz: the pad ring, the core logic and twelve SRAMs in one sign-off level, ``overfall``.
The pins, registers and link framing are in the interface document. This document gives the design behind them, that
of revision D (see "Revisions").

Data flow
---------

Every stream between units is valid/ready with two pixels a beat, and each unit registers its outputs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Memories
     - Job
   * - Link receive
     - ``ovf_link_rx``
     - ``li_clk`` to ``clk_core``
     -
     - Captures the link beside the pads, asynchronous FIFO into the core
   * - Sequencer
     - ``ovf_seq``
     - ``clk_core``
     -
     - Settings commit, link framing, tile descriptors, swath status
   * - Transposer
     - ``ovf_xpose``
     - ``clk_core``
     - ``u_xp_ram0``, ``u_xp_ram1``
     - Writes each page tile's clip into one RAM, reads the other back in the sheet frame
   * - Compositor
     - ``ovf_comp``
     - ``clk_core``
     - ``u_sw_ram0``, ``u_sw_ram1``
     - Background fill and merge of a position's page tiles, streams the last merged position
   * - Rotation
     - ``ovf_rotate``
     - ``clk_core``
     - ``u_lb_bank0`` to ``u_lb_bank7``
     - Row shear 1 (``u_rs1``), column shear (``u_colshear``), row shear 2 (``u_rs2``)
   * - Link transmit
     - ``ovf_link_tx``
     - ``clk_core`` to ``li_clk``
     -
     - Asynchronous FIFO out, ``lo_clk`` forwarded from ``li_clk``
   * - Registers
     - ``ovf_regs``
     - ``apb_pclk``
     -
     - APB slave and the commit handshake
   * - TAP
     - ``ovf_tap``
     - ``jtag_tck``
     -
     - IEEE 1149.1 controller, boundary-scan register, BIST instructions
   * - Memory BIST
     - ``ovf_mbist``
     - ``clk_core``
     - all twelve
     - March C- through the BIST ports
   * - Test clocking
     - ``ovf_dft``
     - ``test_clk``
     -
     - Phase counter, clock muxes, twelve group clock gates, registered scan enables

We composite before we rotate. The skew is one angle for the whole sheet, and in the sheet frame before the skew a page
rectangle is a true rectangle, so one rotation context covers a whole sheet swath. Two tile RAMs cannot hold the four
tiles that a 128-pixel row crosses, so tiles flow in tile order as 32-pixel row segments. Row shear 1 carries each
row's boundary pixel from the neighbouring position already seen, and the line buffer reassembles raster rows. The
column shear and row shear 2 work on raster rows.

Pixel arithmetic
----------------

This section defines every output bit. The reference model in ``model/`` follows it, and the bench compares the RTL
with the model's vectors word for word.

Numbers
~~~~~~~

Shifts and steps are fixed point with 24 fraction bits. Offsets and every accumulated shift are 40-bit two's
complement (16 integer bits), and steps are 32-bit two's complement (8 integer bits), sign-extended before they are
added. All sums wrap at 40 bits. For a 40-bit value v, floor(v) is v shifted right arithmetically by 24, and frac(v)
is its low 24 bits. floor(v) is therefore a 16-bit two's complement number, and the rows and columns taken from it wrap
at 16 bits with the sums.

A tap phase is phase(g) = (g + 2^17) >> 18 for a 24-bit fraction g, which lies in 0 to 64. Two taps a and b give

    interp(a, b, g) = (a x (64 - phase(g)) + b x phase(g) + 32) >> 6

So phase 0 gives a and phase 64 gives b. We keep 24 fraction bits because a 1/64 step cannot express a normal skew.
At 0.5 degrees the row step is 0.28/64 pixel, and at 45 degrees a step of 26.51/64 stored as 27/64 drifts by almost a
pixel over 128 rows. Over 8,192 rows the 24-bit step drifts by at most 8,192 x 2^-25, under 0.0003 pixel.

Sheet band
~~~~~~~~~~

Band b of a swath holds swath rows 32b to 32b+31. Its link words give its column base B (16 bits, signed) and the
composed band S, 32 rows by 128 columns, as the interface document describes. S(y, i) is pixel i of swath row y, and
is ``BACKGROUND`` for i outside 0 to 127. H = 32 x ``BANDS`` is the swath's height.

Row shear 1
~~~~~~~~~~~

Row y's shift is s1(y) = ``ROW1_OFFSET`` + y x ``ROW1_STEP``, formed by adding the step once a row. Row shear 1 gives
row y of the intermediate image at the 128 sheet columns X from L(y) to L(y) + 127, where

- L(y) = B + floor(s1(y)) when ``DIRECTION`` is 0,
- L(y) = B + floor(s1(y)) + 1 when ``DIRECTION`` is 1 and frac(s1(y)) is not 0, else B + floor(s1(y)).

For such an X let u = (X - B) x 2^24 - s1(y) and p = floor(u). Then

    I(y, X) = interp(S(y, p), S(y, p + 1), frac(u))

With ``DIRECTION`` 0 output column j = X - L(y) needs band pixels j - 1 and j, so the position that holds column j
needs the last pixel of the position to its left, which has passed already. With ``DIRECTION`` 1 it needs j and j + 1,
and the position to the right has passed. Either way each position gives exactly 32 output columns of each row.

Line buffer
~~~~~~~~~~~

The line buffer holds 128 rows of 128 pixels. I(y, X) is stored at row y mod 128 and column X mod 128:
bank = {row[0], column[3:2]}, word address = {row[6:1], column[6:4]}, byte = column[1:0]. For a swath row R and a
sheet column X, the line buffer reads

- ``BACKGROUND`` when R < 0 or R >= H,
- ``BACKGROUND`` when (X - L(R)) mod 512 is 128 or more,
- else I(R, X') for the one X' from L(R) to L(R) + 127 with X' = X mod 128.

The compare takes nine bits of each column. It equals the window test L(R) <= X <= L(R) + 127 whenever X - L(R) lies
between -384 and 511. The columns that the column pass reads from one row span 128 / cos(a), 181 at 45 degrees, and a
row's window start drifts against its band's base by up to 32 x (tan(a/2) + tan(a/2) / cos(a)), 32 at 45 degrees. The
model's test takes swaths of 8 bands at sheet columns c = 0 and 401, turned about the sheet point (c + 256, 128), at
both signs of 0.3, 10, 30 and 45 degrees. There, with the column bases of "Throughput", a read with weight from a band
that serves the first W output columns lies between -1 and 214 columns from its window start, and a read from any
other band between 317 and 382, outside the window. Other swaths give other figures. The test checks the -384 to 511
range, and that no read of the second kind lands in its window. Nine bits rather than eight leave room for the bands
placed out of every read's reach.

Column shear
~~~~~~~~~~~~

Output row Y's row-shear-2 shift is s3(Y) = ``ROW2_OFFSET`` + Y x ``ROW2_STEP``, and its window starts at the even
column M(Y) = floor(-s3(Y)) with bit 0 cleared. The column pass gives the 128 columns X from M(Y) to M(Y) + 127 of
row Y, in pairs (X, X + 1) with X even, so a pair never straddles two words. Column X's shift is
t(X) = ``COLUMN_OFFSET`` + X x ``COLUMN_STEP`` (40 bits, wrapping). With u = Y x 2^24 - t(X) and R = floor(u),

    J(Y, X) = interp(LB(R, X), LB(R + 1, X), frac(u))

where LB is the line buffer read above.

Row shear 2
~~~~~~~~~~~

Output pixel x of row Y, for x from 0 to 127, is

    O(Y, x) = interp(J'(Y, p), J'(Y, p + 1), frac(u)), with u = x x 2^24 - s3(Y) and p = floor(u)

where J'(Y, X) is J(Y, X) for X from M(Y) to M(Y) + 127, else ``BACKGROUND``. Output row Y leaves as 64 words of
O(Y, 0) to O(Y, 127).

Rounding and the shear rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rotation by angle a is the three shears with ``ROW1_STEP`` = ``ROW2_STEP`` = -tan(a/2) and ``COLUMN_STEP`` =
sin(a), each rounded to 24 fraction bits by the controller. The model's ``settings_for_swath`` gives the offsets and
the column bases for a swath at a given sheet column, and is the reference for the controller's software. The column
bases follow the rule in "Throughput".

Seam-free width
~~~~~~~~~~~~~~~

Each stage keeps 128 columns, so some output columns take the background at a window's edge:

- row shear 2 loses its last column to the right-hand tap, and one more when floor(-s3) is odd, so at most 126
  columns of a swath are correct at any nonzero skew;
- row shear 1 loses one column at the band's edge to its outer tap;
- the line buffer holds 128 columns of each row, while the columns that the column pass reads from one row span
  128 / cos(a), and that span drifts against the band's fixed column base by up to 32 x (tan(a/2) + tan(a/2) / cos(a))
  columns within a band.

The controller therefore steps the sheet swaths by the seam-free width W(a), the number of leading output columns that
equal a whole-sheet rotation for every row. The model derives it (``seam_free_width``) and its test reassembles
adjacent swaths against one whole-sheet rotation. The figures are in the table below, from the model's run recorded
in runs/.

.. include:: seam_free_width.rst

Units
-----

Sequencer
~~~~~~~~~

``ovf_seq`` takes the committed set through a four-phase request and acknowledge handshake from ``ovf_regs`` and
copies the set from the APB registers while the request is high, so the data crosses stable. It parses the link words
of each band into page tile descriptors (``ovf_pkg::tile_t``) and pixel words. An empty position becomes one
descriptor with ``empty`` set.

A swath ends when two conditions hold. Its 64 x H output words must have entered the output link's FIFO, and row shear
1 must have taken the swath's last input beat, with row shear 1 and the column shear idle again. The second condition
matters for a band that no output reads. With the input link paused, the rest of such a band can still be on its way
after the last output word, and without the condition the next swath would take those words as its first.

Each swath end flips ``swath_done_toggle`` towards ``ovf_regs``, which returns the value it has taken as
``swath_done_acknowledge``. Only one change is in flight at a time. Ends that come while one is in flight are sent
together as one more change, so no end is lost however close two ends are.

The sequencer also rejects a commit whose set has more than four bands and a ``COLUMN_STEP`` beyond 0.71875 either
way (see "Start and operating range").

Transposer
~~~~~~~~~~

Each 2P 256x32 RAM holds one 32x32 page tile, four page pixels a word, address = row x 8 + column / 4. Page tiles
alternate between the RAMs. The writing RAM takes each pixel word through one port with a byte mask. The reading RAM
uses both ports, since two pixels of a turned row lie in two page rows. With ``mirror`` set the transposer inverts the
page column when turn[1] xor ``mirror`` is 1. The clip compare and the byte select work on the mapped page column, so
the clip and the pixel words stay in the page frame. The transposer gives each page tile to the
compositor as 512 beats, sheet rows 0 to 31 and pairs 0 to 15, with an inside flag per pixel from the clip and the
turn. An empty position passes as one beat.

Up to four descriptors wait in order. A page tile takes a RAM when its descriptor is accepted and frees it when its
last read is issued. An empty position takes no RAM, but waits for the RAM that the next page tile would take. Reads
are issued only against a place in a four-beat output buffer, so the three-cycle read path never stalls. A page tile
with an empty clip gives 512 beats of whatever the RAM holds, with every inside flag low.

Compositor
~~~~~~~~~~

Each 1P 512x32 RAM holds one sheet tile position, four pixels a word. While one RAM merges position n the other streams
position n - 1 to row shear 1. The first page tile of a position writes rule(``BACKGROUND``, new) inside its clip and
``BACKGROUND`` outside, at two pixels a cycle with the byte mask. A later page tile reads a word and writes it back in
alternate cycles, which is still two pixels a cycle. An empty position writes nothing and streams ``BACKGROUND``.
Positions leave as 512 beats, tile rows 0 to 31, with the band's column base and marks.

Each RAM uses words 0 to 255 (row x 8 + column / 4). A later page tile reads a word with its odd beat and writes it
back three cycles later. An odd beat waits a cycle when an earlier write-back holds the port, and the compositor takes
no beat for three cycles after a two-tile position while its last write-backs finish. The output descriptor keeps
``empty`` as received, sets ``position_first`` and ``position_last``, copies the position, base and band and swath
marks, and sends rule, turn and clip as zero.

Rotation
~~~~~~~~

``ovf_rotate`` holds row shear 1 (``u_rs1``), the column shear (``u_colshear``) and row shear 2 (``u_rs2``), the
last two instances of one ``ovf_rowshear`` module. Row shear 1 turns each position's 32 row segments into line-buffer
writes of 32 columns, two pixels a cycle. The write mask comes from four pixel-lane enables, since a segment whose
column is not a multiple of four shares its end words with the next segment.

The column pass issues one output pair a cycle. Its address-and-conflict loop steps the two row offsets, finds the
colliding banks and issues or stalls in one cycle, and its outputs drive all sixteen bank ports. A pair needs rows R
and R + 1 of column X and rows R' and R' + 1 of column X + 1, with R' within one of R, so it needs three rows when R'
differs from R. Two of those rows have one parity and sit in one bank at two addresses, which takes both of that bank's
ports, and a line-buffer write to that bank then blocks the read. Writes go first, and the loop stalls.

The pair's low row is R' when the 16-bit difference R' - R is negative, and R otherwise. R and R' can lie on either
side of the 16-bit wrap, for example where t(X) passes from 32767 to -32768, and a signed compare of the two would
then pick the higher row. Taken from the difference, the low row and the row walk below hold across the wrap.

A read issued by the loop reaches row shear 2 within seven cycles: issue, SRAM access, the output flop at the bank, tap
select, multiply, round, row shear 2's input. The loop issues only against credits for every pair in flight, so
nothing after the issue stalls.

The column pass reads a line-buffer word only after row shear 1 has written it, and row shear 1 overwrites a word only
after its last read inside the row's window. Within a band, positions run against the column shear's slope: right to
left (``DIRECTION`` 1) when ``COLUMN_STEP`` is positive.

Window test
^^^^^^^^^^^

The pair generator tests each tap against its row's window before the pair is read or waits. A tap outside the window,
like a tap of weight 0 or a row outside the swath, is neither read nor waited for and takes ``BACKGROUND``.

- Row shear 1 gives each band's base at the band's first beat, before any of its writes. The column shear keeps the
  low nine bits of the last eight bases in a table.
- The rest of L(R) is bits 32:24 of s1(R), plus 1 - 2^-24 for ``DIRECTION`` 1. The pair generator keeps the low 33
  bits of that sum for the pair's lowest row and steps it by zero, one or two ``ROW1_STEP`` a pair, since the lowest
  row moves by at most two rows a pair. Rows low + 1 and low + 2 add one and two steps to it.
- Each output row starts from a walk that steps one row a cycle from the first row of the row before, a few rows at
  most, while the row before streams. The first row of a swath walks from row 0, one cycle a row.
- Every sum is at most 24 bits wide, and the 9-bit integer part takes the fraction's carry one step late.
- A tap in a band whose base has not come yet waits as if it were unwritten, and is tested again when the base comes.

Line-buffer overwrite
^^^^^^^^^^^^^^^^^^^^^

Row y is written over row y - 128. Row shear 1 asks for each 32-column segment before its first beat. While a segment
streams it asks for the next one (the next row, or the next position's first row within a band), and keeps a
clearance that comes early. The column shear clears a segment once no read still to come takes, from row y - 128 or
below, a column that row y - 128 holds in its window.

- The check works from a snapshot of the column pass (output row and pairs issued), which only lags the column pass.
- The window of row y - 128 starts at its band's base plus the floor of s1(y) - 128 x ``ROW1_STEP``.
- For each line-buffer column of the segment, the column that row y - 128 holds is the one now in the column pass's
  window, or one 128 columns away that the window reaches later, or one the window has left for good. Only the first
  two need a bound.
- A column that the window reaches later enters at its leading edge, no sooner than two output rows for each column
  of window movement when ``ROW2_STEP`` is at most 1/2, one when it is at most 1.
- The bound on the lowest row still read is linear along the segment between the segment's end pairs, the window
  edges, the edge of row y - 128's window and the last pair issued, so those pairs are evaluated, one a cycle. A
  clearance takes ten to fifteen cycles after the request settles.

Start and operating range
^^^^^^^^^^^^^^^^^^^^^^^^^

The column pass starts once row shear 1 is held back by the overwrite rule or has written the whole swath. At 45
degrees that is after four bands.

The chip gives the specification's output for settings within the range below. Every rotation within 45 degrees, with
the model's column bases, lies inside it. The chip rejects a commit of more than four bands whose ``COLUMN_STEP`` lies
outside -0.71875 to 0.71875 (interface document, "Settings commit"). Outside the other ranges the output is not
specified.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Because
   * - ``COLUMN_STEP``, swaths of up to 4 bands
     - -1 to 1
     - A pair reads at most three rows, and its lowest row moves by at most two rows a pair. The whole swath fits
       the 128-line buffer.
   * - ``COLUMN_STEP``, swaths of more than 4 bands
     - -0.71875 to 0.71875 (0x00B8_0000)
     - One output row reads about 127 s + 2 rows at once, s being the magnitude of ``COLUMN_STEP``, and a band that
       arrives position by position needs up to 31 rows more. Above about 0.74 the 128-line buffer stalls for good.
       The limit leaves room above sin 45 degrees (0.7071).
   * - ``ROW2_STEP``
     - -1 to 1
     - The overwrite rule's entry bound and the walk between output rows
   * - X - L(R) of a read with weight
     - -384 to 511
     - The nine-bit window compare
   * - L(y - 128) less M(Y), for every output row Y from the first that reads inside row y - 129's window to the
       last that reads inside row y - 128's window
     - -255 to 255
     - The overwrite rule tells the held column's place from nine bits

The last row is argued rather than proven. A read inside row y - 128's window lies within 127 columns of its L and of
the M of the output row that makes it, and the snapshot that the check uses is no further back than the reads of row
y - 129, a few output rows at most, over which M moves by one column a row or less.

The argument needs a read inside the window, so it does not hold for a band placed out of every read's reach. For
band 0 of the +45 degree workload L is -91 to -78, and M is 138 to 154 over output rows 0 to 40, which gives -245 to
-216 if the band is overwritten in that time. We have not measured the pairing in the bench. No read of such a band
takes a column from its window, so a wrong place for its held column can only delay its overwrite or allow one that
no read notices, and both benches are bit-exact with these bases.

Throughput
----------

The links carry two pixels every 10 ns, 1.74 pixels a core cycle. At the worst angle bank conflicts may hold the column
pass to 1.6 pixels a cycle, so an output row leaves at most every 80 cycles. The bench's workload prints
``FIGURE row_cycles N``, the longest interval between consecutive output rows of a swath from its first output row on,
and ``FIGURE pixels_per_clock 2``. The goal is row_cycles x P at most 160 at both signs of the worst angle.

- The output link carries a row of 64 words in 640 ns, 73.6 core cycles, so the chip's figure is never below 74.
- The column pass takes 64 cycles a row and a few more for bank conflicts.
- The compositor takes 1,024 cycles for a position with two page tiles, against 589 for the link to bring one full
  tile, so a band of the workload takes 2,560 to 3,072 cycles to arrive.
- At 45 degrees a band of 32 rows gives 45 output rows, 3,300 cycles at the link's pace.

The bands' column bases decide how far ahead row shear 1 can write. A read inside a row's window holds back the row
128 below it until the read is made, while a read outside every window is neither read nor waited for. The controller
must therefore place the windows by the following rule, which the model's ``band_bases`` implements:

- The reads that serve output columns 0 to W - 1 are every tap with weight that the column pass takes for them, over
  every output row of the swath.
- A band that holds such reads takes the smallest base whose window still holds each of them, inside the columns that
  row shear 1 gives without an outer tap. Its window is then as far left as those reads allow.
- A band that holds none of them takes the base of the nearest band that does, less 200 columns. Every read of it then
  lies outside its window and takes ``BACKGROUND``.

Output columns W and beyond may then take ``BACKGROUND``, which the seam-free width already gives up. With each
window placed from its band's leftmost read, as an earlier version of the model did, the late reads of the top bands
held back the bands 128 rows below, and the workload missed the goal at both signs. The rule does not change W at any angle
of the seam-free width table.

.. list-table:: Workload row_cycles
   :header-rows: 1

   * - Bases
     - Bench
     - +45 degrees
     - -45 degrees
   * - Leftmost read
     - Unit, links' rate
     - 286
     - 70
   * - Leftmost read
     - Top level
     - 680
     - 265
   * - First W columns
     - Unit, links' rate (``tests/unit/run_rotate.sh``)
     - 68
     - 67
   * - First W columns
     - Top level (``signoff run --only design,bench``, workload and workload_negative)
     - 74
     - 74

With P = 2 the top-level figure gives row_cycles x P = 148 against 160 at both signs, at the output link's floor.

A swath's first band word is read only when the swath before it has ended (see "Sequencer"), that is once its last
output word has entered the output link's FIFO and its input has all gone through row shear 1. Up to 19 of its words
can then still wait in the FIFO for ``lo_ready``, and they leave ahead of the next swath's words. At 45 degrees the
drain is about 90 rows, some 7,200 core cycles, about 1% of an 8,192-row swath.

Size
----

The first synthesis of the full RTL at two pixels a beat gave 36,746 cells (run r02), and revision A's RTL gave 40,012
after synthesis and 44,764 once placed with scan flops and repair buffers (run r11). We keep P = 2. The stream
widths, the pair reads of the line buffer and the interpolators are written for two pixels a beat, so a P = 1 netlist
was not built and counted, and the plan's rule of taking the P whose count lies nearer 30,000 cells was not applied.
The planned size is corrected to the measured count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size
     - BIST ports
     - Number
   * - ``u_xp_ram0``, ``u_xp_ram1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.8 x 137.0 um
     - 0, 1 and 2, 3
     - 0, 1
   * - ``u_sw_ram0``, ``u_sw_ram1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.6 x 191.3 um
     - 4 and 5
     - 2, 3
   * - ``u_lb_bank0`` to ``u_lb_bank7``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.5 x 219.8 um
     - 6 + 2k (port A) and 7 + 2k (port B) for bank k
     - 4 to 11

- Each macro sits in a wrapper (``ovf_sram_2p_512x32``, ``ovf_sram_2p_256x32``, ``ovf_sram_1p_512x32``), which ties
  ``A_DLY`` and ``B_DLY`` high and joins the BIST clock to the functional clock.
- In scan mode the wrapper holds every ``MEN``, ``BIST_MEN`` and ``BIST_EN`` low, so random fill cannot access a
  macro or switch its BIST mux.
- ``BIST_EN`` comes from a ``clk_core`` flop in ``ovf_mbist``. It changes only while the sequencer is idle, with every
  ``MEN`` and ``BIST_MEN`` low for at least one cycle before and after the change, as the SRAM datasheet asks. No
  Liberty arc or model checks this, so a bench assertion does. ``rst_n`` clears the memory enables at once and
  ``BIST_EN`` two ``clk_core`` edges later, so a reset keeps the quiet cycles too.
- Slow-corner read clock-to-output is 6.56 ns (2P 512x32), 6.38 ns (1P 512x32) and 5.25 ns (2P 256x32) against
  8.695 ns. Every ``DOUT`` bit goes straight into a flop at the macro's edge.

Scan and shift power
--------------------

Scan, test clocking and memory BIST are described in the test document. Two rules bind the layout's sign-off.

- Each scan group's ``test_se`` is registered by that group's own gated clock, so the group's scan enable changes just
  after its own edge. The shift and capture constraints time the ``test_se`` pad into these registers and from them
  to the scan flops, with ``test_se`` free.
- A scan group is a compact region clocked for 10 ns in every 40 ns, so its local current during its phase is about
  four times the average over the shift workload. Shift IR drop is therefore judged once for each group, with the
  power of that group's phase, against the same 1.6% as the functional load.

Each group's figure comes from a sign-off run of its own (``signoff/overfall_shift_group0.toml`` to ``_group3``) on
the testbench's shift_power run, whose power window is the single ``test_clk`` period that holds that group's
rising edge and the falling edge after it. The window lies after 16.6 us, when random fill has replaced the reset
state in every chain, and the whole shift load (``signoff/overfall_shift.toml``) is judged over the 85 shift rounds
from 16,605 ns to 20,005 ns. ``make ir-shift`` runs the five configurations and fails if a run lacks its figures or
if a group's window finds the scan flop power in another group.

Revisions
---------

This document describes revision D. Its function is revision C1's with four faults of the earlier revisions mended
(design review DR31 to DR34), and it reads ``REVISION`` 0x04 and IDCODE 0x4A5E_A04F. It is a new layout of the RTL in
``rtl/`` (``make gds``), judged by ``make signoff`` with ``signoff/overfall.toml``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - Layout
   * - A
     - The design without the mirror, with fault DR24, IDCODE version 1, ``REVISION`` 0x01
     - Run r20, from the RTL of commit 566f6f5
   * - B
     - A with the mirror (tile word 0 bit [12]) and DR24 corrected, IDCODE version 2
     - Functional ECO on A's final database
   * - C
     - B's function
     - B's layout with 48 islands of spare cells in its filler space
   * - C1
     - B with IDCODE version 3, ``REVISION`` 0x03 and the ``BIST_END`` interrupt
     - Metal-only ECO on C, made of C's spare cells
   * - D
     - C1 with DR31 to DR34 mended, IDCODE version 4, ``REVISION`` 0x04
     - New layout from ``rtl/``

Revisions A to C1 are built and judged at commit 09214f1. There ``make gds`` builds A, and ``make mirror``,
``make spare`` and ``make metal`` build B, C and C1, each on the final database of the revision before. B and C1
take their RTL changes from the patches in ``eco/mirror/`` and ``eco/metal/``. Those stages (``eco/``,
``flow/mirror.mk``, ``flow/spare.mk``, ``flow/metal.mk`` and their scripts) stay in the tree outside the build and
CI. Revision D has no spare-cell islands, since C's islands were placed on C's database.

``BIST_END`` adds no clock crossing, since ``ovf_regs`` takes it from the BIST status that it already synchronizes for
``STATUS``. A flop (``bist_seen_previous``) holds that status from the last ``apb_pclk`` cycle, and ``IRQ_STATUS`` bit
[2] is set when the flop is 1 and the status is 0.
