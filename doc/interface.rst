Overfall-RIE interface
======================

Overfall-RIE takes composed page tiles from the printer controller's FPGA over a 16-bit input link, and returns the
skew-corrected sheet swath over a 16-bit output link. An 8-bit APB slave holds the swath settings. This document gives
what is seen at the pins. The arithmetic that turns input words into output words is in the specification, under
"Pixel arithmetic", and the reference model computes it.

This document describes revision D. Where an earlier revision differs at the pins, the text says so, and the
integration notes list the differences under "Telling the revisions apart". Revisions A to C1 also have faults DR31 to
DR34 of the design review, which revision D mends.

Pins
----

Every signal pin has a pad cell. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and ``jtag_tdo``
``sg13g2_IOPadTriOut16mA``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 115 MHz
   * - ``rst_n``
     - in
     -
     - Core and link reset, active low
   * - ``li_clk``
     - in
     -
     - Input link clock, 100 MHz, forwarded by the FPGA
   * - ``li_valid``, ``li_data[15:0]``
     - in
     - ``li_clk``
     - Input link word and its valid
   * - ``li_ready``
     - out
     - ``li_clk``
     - Input link ready
   * - ``lo_clk``
     - out
     -
     - Output link clock, ``li_clk`` forwarded
   * - ``lo_valid``, ``lo_data[15:0]``
     - out
     - ``lo_clk``
     - Output link word and its valid
   * - ``lo_ready``
     - in
     - ``lo_clk``
     - Output link ready
   * - ``apb_pclk``, ``apb_presetn``
     - in
     -
     - APB clock (25 MHz) and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[7:0]``, ``apb_pwdata[7:0]``
     - in
     - ``apb_pclk``
     - APB request
   * - ``apb_prdata[7:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_pclk``
     - APB response
   * - ``irq``
     - out
     - ``apb_pclk``
     - Interrupt, active high
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - ``jtag_tck``
     - IEEE 1149.1 test access port
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - Test data out, changes on the falling edge, high impedance outside Shift-DR and Shift-IR
   * - ``test_clk``
     - in
     -
     - Scan test clock, 100 MHz
   * - ``test_mode``
     - in
     -
     - Scan mode, static
   * - ``test_se``
     - in
     - ``test_clk``
     - Scan shift enable

In scan mode (``test_mode`` high) ``li_data[k]`` is the scan input and ``lo_data[k]`` the scan output of chain k.
In operation the board holds ``test_mode``, ``test_se`` and ``test_clk`` low.

Input link
----------

A word moves on a rising edge of ``li_clk`` at which ``li_valid`` and ``li_ready`` are both high. ``li_ready`` is
registered, and the chip takes every word offered while it is high. ``li_ready`` is low while ``rst_n`` is low and
until the chip can take words after the reset.

The receive FIFO takes words whether or not a swath is active. Words that arrive before their swath starts, or while
memory BIST holds the core, wait there, up to 17 of them, and ``li_ready`` then stays low until the swath reads them.
The FPGA may therefore send a swath's first words before or after its commit.

Each swath is one committed settings set (see "Settings commit") and ``BANDS`` bands on the link, with no word between
swaths. A band is:

#. one band word, the column base of the band (16 bits, two's complement);
#. four tile positions, in the order 0, 1, 2, 3 when ``CONTROL.DIRECTION`` is 0, and 3, 2, 1, 0 when it is 1.

Position t of a band covers band columns 32t to 32t+31 and the band's 32 rows. A position is a position word and then
its page tiles:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Position
     - [1:0]
     - Page tiles that follow, 0 to 2. The value 3 is read as 2.
   * - Tile word 0
     - [3:0]
     - First pixel pair of the clip, page columns 2p and 2p+1
   * -
     - [7:4]
     - Last pixel pair of the clip
   * -
     - [9:8]
     - Clockwise quarter turns from the page frame to the sheet frame
   * -
     - [11:10]
     - Merge rule
   * -
     - [12]
     - ``mirror``, page column reversed after the turn (not in revision A)
   * - Tile word 1
     - [4:0]
     - First row of the clip, in the page frame
   * -
     - [9:5]
     - Last row of the clip
   * - Pixel words
     - [7:0], [15:8]
     - Page pixels of columns 2p and 2p+1, row by row across the clip, first row first

Bits not named are ignored. A page tile carries (last row - first row + 1) x (last pair - first pair + 1) pixel words.
A clip whose first pair is past its last, or whose first row is past its last, is empty: the tile carries no pixel
word and changes nothing. A page edge at an odd column is sent by widening the clip to the whole pair and sending,
for the extra pixel, the value that the position already holds there (``BACKGROUND`` or the earlier page tile's
pixel), which every merge rule leaves unchanged.

The quarter turn q places page pixel (row pr, column pc) at sheet tile pixel (r, c) as the rows with ``mirror`` 0 below
give. A tile with ``mirror`` set takes for sheet pixel (r, c) the page pixel of the same turn with its page column pc
replaced by 31 - pc. The clip, the order of the pixel words and the pair numbers stay in the page frame as sent. The
four turns with and without the mirror give the eight orientations of a square.

.. list-table::
   :header-rows: 1

   * - q
     - ``mirror``
     - Page pixel for sheet (r, c)
   * - 0
     - 0
     - (r, c)
   * - 0
     - 1
     - (r, 31 - c)
   * - 1
     - 0
     - (31 - c, r)
   * - 1
     - 1
     - (31 - c, 31 - r)
   * - 2
     - 0
     - (31 - r, 31 - c)
   * - 2
     - 1
     - (31 - r, c)
   * - 3
     - 0
     - (c, 31 - r)
   * - 3
     - 1
     - (c, r)

Revision A ignores bit [12], so an FPGA that sets it on a revision A chip gets the tile unmirrored, in the turn alone.
Revision A also has fault DR24 of the design review. When a swath's last position holds two page tiles, it misses the
end of that swath and writes the next swath to the wrong half of the line buffer.

The position starts as ``BACKGROUND`` in every pixel. Each page tile then changes, in its order on the link, the
pixels inside its clip: the pixel becomes rule(old, new).

.. list-table::
   :header-rows: 1

   * - Rule
     - Result
   * - 0
     - new
   * - 1
     - max(old, new)
   * - 2
     - min(old, new)
   * - 3
     - (old + new + 1) / 2, rounded down

Output link
-----------

A word moves on a rising edge of ``lo_clk`` at which ``lo_valid`` and ``lo_ready`` are both high. ``lo_data`` and
``lo_valid`` change only after such an edge or while ``lo_valid`` is low. A swath of ``BANDS`` bands gives
32 x ``BANDS`` output rows. Each row is 64 words, word i holding output columns 2i (bits [7:0]) and 2i+1 (bits [15:8]).
Rows and swaths follow one another with no other word. ``lo_valid`` is low while ``rst_n`` is low.

The core counts a word as sent when it enters the output link's FIFO. When a swath ends (see "Settings commit"),
up to 19 of its words can still be in the chip waiting for ``lo_ready``, and they leave before any word of the next
swath.

Registers
---------

APB transfers take no wait state, except a write to ``COMMIT`` (see below). A write takes effect, and a read takes its
value, at the ``apb_pclk`` edge that ends the transfer's setup phase, or, for a transfer that ``apb_presetn`` delays
(see below), at the edge at which it is taken. A read or write of an address that is not listed, a write to a
read-only register and a rejected commit complete with ``apb_pslverr`` high and change nothing.
Multi-byte settings are little-endian, lowest address first. Settings registers are read as written. Bits that are not
named read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4F
     - Chip identifier
   * - 0x01
     - ``REVISION``
     - RO
     - 0x04 (D), 0x03 (C1), 0x01 (A, B, C)
     - Design revision
   * - 0x02
     - ``STATUS``
     - RO
     - 0x04
     - [0] ``BUSY`` swath active, [1] ``PENDING`` committed set waiting, [2] ``CORE_RESET`` core in reset,
       [3] ``BIST`` memory BIST holds the core
   * - 0x03
     - ``IRQ_STATUS``
     - RW1C
     - 0x00
     - [0] ``SWATH_DONE`` a swath has ended (see "Settings commit"), [1] ``REJECT`` a commit was rejected,
       [2] ``BIST_END`` memory BIST has released the core (C1 and D)
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0x00
     - One bit for each ``IRQ_STATUS`` bit, [2:0] ([1:0] in A, B and C)
   * - 0x05
     - ``COMMIT``
     - WO
     -
     - Writing a 1 to bit 0 commits the settings. Reads give 0.
   * - 0x06
     - ``CONTROL``
     - RW
     - 0x00
     - [0] ``DIRECTION`` order of positions in a band
   * - 0x07
     - ``BACKGROUND``
     - RW
     - 0x00
     - Background pixel value
   * - 0x08, 0x09
     - ``BANDS``
     - RW
     - 0
     - Bands in the swath, 10 bits ([1:0] of 0x09 are bits 9:8)
   * - 0x10 to 0x14
     - ``ROW1_OFFSET``
     - RW
     - 0
     - Row shear 1 shift of swath row 0, signed, 16 integer and 24 fraction bits
   * - 0x18 to 0x1B
     - ``ROW1_STEP``
     - RW
     - 0
     - Row shear 1 shift added for each row, signed, 8 integer and 24 fraction bits
   * - 0x20 to 0x24
     - ``COLUMN_OFFSET``
     - RW
     - 0
     - Column shear shift of column 0, as ``ROW1_OFFSET``
   * - 0x28 to 0x2B
     - ``COLUMN_STEP``
     - RW
     - 0
     - Column shear shift added for each column, as ``ROW1_STEP``
   * - 0x30 to 0x34
     - ``ROW2_OFFSET``
     - RW
     - 0
     - Row shear 2 shift of output row 0, as ``ROW1_OFFSET``
   * - 0x38 to 0x3B
     - ``ROW2_STEP``
     - RW
     - 0
     - Row shear 2 shift added for each row, as ``ROW1_STEP``

A write of 0 to ``COMMIT`` completes without error and changes nothing. The settings registers may be written at any
time, during a swath too, since the core works on its own copy.

A transfer whose setup phase starts in the first two ``apb_pclk`` cycles after ``apb_presetn`` rises is answered
with up to two wait states, and a transfer that the master holds through ``apb_presetn`` is taken when the reset
ends, like a transfer whose setup phase starts in the first cycle after it, and so completes by the fourth rising
``apb_pclk`` edge after ``apb_presetn`` rises. ``STATUS`` bits are the core's levels seen through a two-flop
synchronizer, and follow it by two or three ``apb_pclk`` cycles.

``irq`` is high while any ``IRQ_STATUS`` bit and its ``IRQ_ENABLE`` bit are both set. Writing a 1 clears an
``IRQ_STATUS`` bit. When a set bit is cleared in the same cycle as its event sets it again, it stays set.

The event of ``BIST_END`` is the fall of ``STATUS.BIST``. The bit is set one ``apb_pclk`` cycle after the synchronized
``STATUS.BIST`` falls, at the edge that ends the last ``STATUS`` read that can still return ``BIST`` 1, and ``irq``
rises with it when ``IRQ_ENABLE`` bit [2] is set. The outcome at the edges is as follows.

- ``BIST_END`` is set exactly once for each hold of the core that ``STATUS.BIST`` shows, whatever ends it (an update
  of ``MBIST_CONTROL.run`` to 0, a TAP reset or ``rst_n``).
- A hold shorter than two ``apb_pclk`` periods may or may not pass the synchronizer into ``STATUS.BIST``, so it may
  or may not set ``BIST_END``. A hold of two periods or more always sets it.
- The synchronizer and the flops behind ``BIST_END`` reset with ``apb_presetn``, so a fall while ``apb_presetn`` is
  low is not reported. A hold that goes on after ``apb_presetn`` rises is shown again, and its end sets the bit.

Settings commit
---------------

The settings registers are plain storage that the core never reads directly. A write of 1 to ``COMMIT`` copies all of
them, as one set, to the core, which accepts or rejects it. An accepted set goes as follows.

- If no swath is active (``BUSY`` low), the set becomes active at once, ``BUSY`` rises and the core reads the swath's
  first band word from the link.
- If a swath is active and no set is pending, the set is held as pending (``PENDING`` high). It becomes active when
  the active swath ends, and the next swath's first band word is read from then on.

The commit is rejected in these cases:

- A set is pending when the core first sees the request. The pending set is kept, and the commit stays rejected if
  the pending set becomes active while the core checks the request.
- Memory BIST holds the core (``STATUS.BIST``). A BIST run that is requested but still waits for the sequencer does
  not reject commits (see "Memory BIST").
- The APB side sees the core in reset (``STATUS.CORE_RESET``) before the commit is answered. Commits are therefore
  rejected from the assertion of ``rst_n`` until ``CORE_RESET`` reads 0 again.
- ``BANDS`` is above 4 and ``COLUMN_STEP`` is above 0x00B8_0000 (0.71875) or below 0xFF48_0000 (-0.71875). A swath of
  more than 128 rows at a steeper column shear would stall the line buffer, as the specification explains under
  "Start and operating range". Swaths of up to 4 bands take any ``COLUMN_STEP``.

A rejected commit completes with ``apb_pslverr`` high, sets ``IRQ_STATUS.REJECT`` and changes nothing else. The commit
write holds ``apb_pready`` low until the core has answered, at most 12 ``apb_pclk`` cycles, so no other register
access falls between the copy and the answer. Register writes after a commit do not affect the committed set.

``rst_n`` clears the active and the pending set. ``CORE_RESET`` reaches the APB side up to three ``apb_pclk`` cycles
after ``rst_n`` falls, so a commit answered in that time can read as accepted although the reset has cleared its
set. After any ``rst_n`` the controller commits again once ``CORE_RESET`` reads 0.

A swath ends once its last output word has entered the output link's FIFO and all of its own input words have been
read from the link and gone through row shear 1 into the line buffer, bands that no output reads included. This holds
whatever the pauses of the input link. ``BUSY`` then falls (or the pending set becomes active and its first band word
is read), and ``IRQ_STATUS.SWATH_DONE`` is set. ``STATUS`` shows the change no later than ``SWATH_DONE``. A swath of 0
bands reads nothing from the link and ends at once.

``SWATH_DONE`` reports every swath end, however close two ends are (for example a swath followed by a pending set of
0 bands, which ends a ``clk_core`` cycle later). The core reports one end at a time to the APB side and waits for its
acknowledge before the next, and ends that come meanwhile are reported together. Each report sets ``SWATH_DONE``, so
a write that clears the bit never hides an end that the bit has not yet shown. The bit tells that a swath has ended
since it was last cleared, not how many.

Resets
------

Each reset is asynchronous on assertion and released in step with its own clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - Core, both link sides, their FIFOs, the active and pending sets, memory BIST
     - 200 ns, with ``clk_core`` and ``li_clk`` running
   * - ``apb_presetn``
     - Registers to their reset values, ``irq`` low, the APB side of the commit handshake
     - 200 ns, with ``apb_pclk`` running
   * - ``jtag_trst_n``
     - TAP controller to Test-Logic-Reset, instruction to ``IDCODE``, ends memory BIST
     - 200 ns

The minimum covers five ``apb_pclk`` cycles, the slowest clock that a reset's handshakes cross, so that each side
sees the other's reset. A reset of one domain alone does the following.

- ``rst_n`` alone: any swath in flight is abandoned and its words are lost on both links. ``li_ready`` and
  ``lo_valid`` are low from the assertion and for at least 4 ``li_clk`` cycles after the release, and ``li_ready``
  is high again within 8 ``li_clk`` cycles of the release. The registers keep their
  values, but the core holds no set: no swath starts until the next commit, so the controller writes ``COMMIT`` again
  (the settings need not be rewritten). ``STATUS.CORE_RESET`` rises within three ``apb_pclk`` cycles of the
  assertion and stays high until the core's release has reached the APB side. A BIST run ends, and its ``done`` and
  fail flags are cleared.
- ``apb_presetn`` alone: the active swath and any pending set go on unchanged. A commit handshake in flight is
  either completed by the core with the set as it was before the reset, or not taken.
- ``jtag_trst_n`` alone: the TAP returns to Test-Logic-Reset, and the output pads return to the core if ``EXTEST``
  was selected. A BIST run in progress ends through the quiet sequence described in the specification, and the core
  is then idle.

No port takes a transfer while the logic behind it is in reset: ``li_ready`` is low and ``lo_valid`` is low during
``rst_n``, and an APB transfer during ``apb_presetn`` is not answered (``apb_pready`` is low) until the reset ends.

The TAP has no power-on reset. Until ``jtag_trst_n`` has been low, or ``jtag_tms`` high at five rising edges of
``jtag_tck``, its state and instruction are undefined, ``EXTEST`` included, which takes the output pads from the
boundary-scan register. The board therefore holds ``jtag_trst_n`` low at power-up, with the other two resets.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. After ``jtag_trst_n`` rises, the TAP stays in
Test-Logic-Reset for two rising ``jtag_tck`` edges, so the board holds ``jtag_tms`` high for them.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``EXTEST``
     - 0000
     - Boundary-scan register, drives the output pads
   * - ``SAMPLE/PRELOAD``
     - 0001
     - Boundary-scan register
   * - ``IDCODE``
     - 0010
     - 32-bit identification, 0x4A5E_A04F (D), 0x3A5E_A04F (C1), 0x2A5E_A04F (B, C) or 0x1A5E_A04F (A), which is
       version 4, 3, 2 or 1, part 0xA5EA, manufacturer 0x027 and bit 0 set
   * - ``MBIST_CONTROL``
     - 1000
     - 13 bits: [0] run, [12:1] fail injection for memories 0 to 11
   * - ``MBIST_STATUS``
     - 1001
     - 14 bits: [0] done, [1] running, [13:2] fail flags for memories 0 to 11
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

``IDCODE`` is loaded on Test-Logic-Reset. Its version field tells revision A from B and C, which read the same
``REVISION``, so a controller reads it before it sets ``mirror``. The boundary-scan register holds one cell for each
signal pad but the clocks (``clk_core``, ``li_clk``, ``apb_pclk``, ``test_clk``), ``test_mode`` and the five TAP
pins. Its order, from ``jtag_tdi`` to ``jtag_tdo``, is given in the test document under "Boundary-scan register".

Memory BIST
~~~~~~~~~~~

A run starts on a 0-to-1 update of ``MBIST_CONTROL.run``. It ends when ``run`` is updated to 0, when the TAP is reset
and when ``rst_n`` is asserted. After ``rst_n`` a run does not start again until ``run`` is cleared and set. An update
while ``test_mode`` is high starts no run. The injection bits are taken when a run starts, so a later update of them
applies to the next run.

A requested run first waits until no swath is active or pending and the rotation pipeline is empty. Commits are
still accepted while it waits, so a controller that keeps a set pending keeps BIST waiting. BIST then holds the core
(``STATUS.BIST`` and the running bit high), commits are rejected, and March C- runs on every port of every SRAM.
Link words that the FPGA sends meanwhile wait in the receive FIFO, and words of the last swath that are still in the
output FIFO leave as ``lo_ready`` allows.

``MBIST_STATUS.done`` rises when every memory has finished, and BIST holds the core until ``run`` is updated to 0. The
core then needs no reset, and the next commit starts a swath. The end of every hold sets ``IRQ_STATUS.BIST_END`` (see
"Registers"). A fail flag is set when a read differs from the expected word, or, for a memory whose injection bit is
set, at its first read. ``done`` and the fail flags are cleared when the next run starts and by ``rst_n``. A run ended
early leaves ``done`` low and the fail flags as far as the run went. The memory numbers are: 0 and 1 the transposer
RAMs, 2 and 3 the sheet tile RAMs, 4 to 11 the line-buffer banks 0 to 7.

TAP access during operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP has its own clock and reset, and ``IDCODE``, ``BYPASS``, ``SAMPLE/PRELOAD`` and ``MBIST_STATUS`` may be used
while swaths run without any effect on them. A sample of a pin that changes near the capturing ``jtag_tck`` edge
reads either value.

- ``EXTEST`` takes every output pad but ``jtag_tdo`` from the boundary-scan register, from the falling ``jtag_tck``
  edge in Update-IR until another instruction is updated or the TAP is reset. The core goes on running on the real
  inputs, so a link word or an APB transfer in that time is lost or taken twice. ``EXTEST`` is used with
  ``li_valid``, ``lo_ready`` and ``apb_psel`` held low, or is followed by ``rst_n`` and ``apb_presetn``.
- An update of ``MBIST_CONTROL.run`` to 1 requests a BIST run, which waits for the swaths as described above.
- Every Update-DR with ``MBIST_CONTROL`` selected loads the bits shifted in. A scan that reads the register shifts
  in the value that it is meant to keep.
