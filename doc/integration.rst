Overfall-RIE integration notes
==============================

Overfall-RIE, the rotation and imposition engine of one colorant plane, is handed over as one flat die on IHP SG13G2.
A ring of 98 pads with their bond pads and a seal ring surrounds a notched core. The chip sits beside the printer
controller's FPGA, which drives both pixel links and the APB. The pins' functions and every register are in the
interface document, and each pad's place and timing are in the pin list (``doc/pin_list.txt``).

Board
-----

Every signal pin has its own pad, and every budget counts from the clock at its pin. An input budget "min / max" means
that the pin changes no earlier than min and settles no later than max after the clock edge at the chip. An output
budget "min / max" is the board's hold and setup. The chip's output changes no earlier than min after the edge that
launched it and settles at least max before the edge that takes it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Modes
     - Clock at the pin
     - Input min / max (ns)
     - Output min / max (ns)
     - Load (pF)
   * - ``li_valid``, ``li_data[15:0]``, ``li_ready``
     - func, mbist
     - ``li_clk``
     - 1.0 / 4.5
     - 0.0 / 4.5
     - 3
   * - ``lo_ready``, ``lo_valid``, ``lo_data[15:0]``, ``lo_clk``
     - func, mbist
     - ``lo_clk``
     - 1.0 / 4.5
     - 0.0 / 4.5
     - 3
   * - APB requests, ``apb_prdata[7:0]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - func, mbist
     - ``apb_pclk``
     - 2.0 / 16.0
     - 0.0 / 28.0
     - 10
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - func, mbist
     - ``jtag_tck``
     - 2.0 / 16.0
     - 0.0 / 8.0
     - 8
   * - ``li_data[k]``, ``lo_data[k]``
     - shift, capture
     - scan group k / 4
     - 2.0 / 16.0
     - 0.0 / 28.0
     - 10
   * - other pins whose registers lie in one scan group
     - shift, capture
     - that group
     - 2.0 / 16.0
     - 0.0 / 28.0
     - 10
   * - ``test_se`` and pins that reach several groups
     - shift, capture
     - ``test_clk``
     - 0.5 / 4.0
     - 0.0 / 7.0
     - 10
   * - ``rst_n``, ``apb_presetn``, ``jtag_trst_n``
     - where not held
     - none
     - asynchronous
     -
     -

- The loads are the board's. ``jtag_tdo`` sees the TAP header's 8 pF in every mode, and in scan test every other
  output drives the tester's 10 pF.
- The loads exceed the output pads' Liberty limit (2.1 pF at the slow corner) but lie inside their delay tables
  (15 pF, and 10 pF with its own pin for the tri-state pad of ``jtag_tdo``), and sign-off holds them to those tables.
- Every input is modelled by a 0.5 ns edge at its pad, with no driving cell, and the input budgets hold for that edge.
- ``jtag_tdo`` is launched on the falling edge of ``jtag_tck``, so its 8 ns before the next rising edge leaves
  12 ns after the falling edge. It is high impedance outside Shift-DR and Shift-IR.
- The APB and scan budgets are one 40 ns cycle with 12 ns of clock-to-out, as the specification asks. The scan group
  of each pin in scan test is found from the netlist when the shift constraints are read, and the pin list gives the
  outcome for this layout.
- In operation the board holds ``test_mode``, ``test_se`` and ``test_clk`` low.

Pad ring and supplies
---------------------

The ring holds 80 signal pads and 18 supply pads. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and
``jtag_tdo`` ``sg13g2_IOPadTriOut16mA``. Each pad has a 70 um bond pad (``bondpad_70x70``) outside it, and the chip's
terminal lies on that bond pad on TopMetal2. Pads are spread at equal pitch over their span of each edge, with I/O
fillers between them, so the pad ring's own rails run unbroken round the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - Supply pads
   * - West
     - input link, ``li_clk``, ``li_ready``, ``rst_n``, ``clk_core`` (21)
     - VSS, VDD, IOVSS, IOVDD at the north end
   * - North
     - APB requests, clock and reset, ``apb_pready``, ``apb_pslverr`` (23)
     - VDD, VSS, IOVDD, IOVSS at the west end
   * - East
     - output link, ``lo_clk``, ``lo_ready`` (19)
     - IOVSS, IOVDD, VSS, VDD beside the notch
   * - South
     - TAP, test pins, ``apb_prdata[7:0]``, ``irq`` (17)
     - VDD, VSS between the TAP and test pins, IOVDD, IOVSS, VSS and VDD beside the notch

- Five core pairs (VDD, VSS) feed the core ring, one on each edge and a second on the south edge. Each core pad is
  joined to the ring by two 25 um bars. Two of the pairs stand beside the notch and feed the grid round it through
  the ring.
- Four I/O pairs (IOVDD, IOVSS), one on each edge, feed the pad ring's I/O rails. The signal pads drive and receive
  on the I/O supply and meet the core on VDD and VSS.
- The sign-off corners take the core at 1.08, 1.20 and 1.32 V and the I/O supply at 3.0, 3.3 and 3.6 V.
- Static IR drop is held under 1.6% per rail at each of the two loads (functional and shift), which is 2% at
  1.25 times the load.

The pin list gives every pad in ring order with its cell, instance, edge, place on the edge, pad and bond pad centres,
direction, supply and timing. It is written by ``make pin-list`` from the final database and the func and shift
constraints, so it follows the layout it was made from.

Clocks
------

All functional clocks enter at their own pads and are asynchronous to each other. ``lo_clk`` is the only clock that
the chip drives.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
     - Modes
     - Relation
   * - ``clk_core``
     - ``clk_core``
     - 8.695
     - func, mbist
     - none
   * - ``li_clk``
     - ``li_clk``
     - 10
     - func, mbist
     - sent by the FPGA with ``li_data`` and ``li_valid``
   * - ``lo_clk``
     - ``lo_clk``, output
     - 10
     - func, mbist
     - ``li_clk`` forwarded through the east link tree, a boundary mux and the pad
   * - ``apb_pclk``
     - ``apb_pclk``
     - 40
     - func, mbist
     - none
   * - ``jtag_tck``
     - ``jtag_tck``
     - 40
     - func, mbist
     - none, held low in scan test
   * - ``test_clk``
     - ``test_clk``
     - 10
     - shift, capture
     - none, held low in operation
   * - ``scan_g0`` to ``scan_g3``
     - inside, at the group gates
     - 40
     - shift, capture
     - every fourth ``test_clk`` edge, group g rising 10 ns after group g - 1
   * - ``lo_clk`` in scan test
     - ``lo_clk``, output
     - 40
     - shift, capture
     - group 3, which the east link tree hangs on

Both links are source synchronous. The FPGA launches ``li_data`` and ``li_valid`` with ``li_clk`` and takes
``li_ready`` on the next ``li_clk`` edge. On the output side ``lo_clk`` has the polarity of ``li_clk`` and lags it by
the east tree, the mux and the pad, about 6 ns at the slow corner. That lag moves with the corner, so the FPGA must
take ``lo_data`` and ``lo_valid`` with ``lo_clk`` itself and return ``lo_ready`` timed to ``lo_clk`` at the chip,
never to its own ``li_clk``. The chip takes ``lo_ready`` at the next edge of its east tree, so the 4.5 ns after the
``lo_clk`` edge at the pin are all that the round trip leaves the board.

Resets
------

Each reset asserts asynchronously and is released by a two-flop synchronizer in every domain that it clears, two
clock edges after its pin rises. What each reset alone does to transfers in flight is in the interface document under
"Resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - core, both link sides and their FIFOs, the active and pending sets, memory BIST
     - 200 ns with ``clk_core`` and ``li_clk`` running
   * - ``apb_presetn``
     - registers, ``irq``, the APB side of the commit handshake
     - 200 ns with ``apb_pclk`` running
   * - ``jtag_trst_n``
     - TAP to Test-Logic-Reset, instruction to ``IDCODE``, ``EXTEST`` off, a BIST run
     - 200 ns

At power-up the board holds all three resets low for at least 200 ns with the clocks running, and releases them in
any order. ``jtag_trst_n`` is part of this because the TAP has no power-on reset, and an undefined instruction could
select ``EXTEST`` and take the output pads. A board that leaves the TAP unused holds ``jtag_trst_n`` low.

After ``rst_n`` the controller waits until ``STATUS.CORE_RESET`` reads 0 before it commits a swath, because commits
are rejected until then. ``li_ready`` rises within 8 ``li_clk`` cycles of the release. In scan test the reset pins
bypass their synchronizers and reach the flops directly, and the tester changes them only between patterns.

Scan test
---------

Sixteen chains of scan flops, their lengths within 2%, run in four groups. Chain k shifts in on ``li_data[k]`` and out
on ``lo_data[k]`` and belongs to group k / 4. In test mode a root mux in each functional domain selects ``test_clk``,
and the gate of group g passes every fourth ``test_clk`` edge, so each group shifts and captures at 25 MHz and no edge
clocks more than a quarter of the flops. The TAP is not scanned.

Entry into test mode:

#. Stop the functional clocks low and hold ``test_clk`` low.
#. Hold ``jtag_trst_n`` and ``jtag_tck`` low, so the TAP stays in Test-Logic-Reset and ``jtag_tdo`` is off, and hold
   ``lo_ready`` low.
#. Raise ``test_mode`` and keep it static. A functional clock edge that meets the change at a root mux gives a short
   pulse on every open gate, which is why the clocks stop first.
#. The phase counter is held at zero while ``test_mode`` is low, so the first ``test_clk`` edge after it clocks
   group 0, the second group 1, and so on.

Shift and capture:

- The tester runs ``test_clk`` at 100 MHz. ``li_data[k]`` changes between 2 and 16 ns after its group's edge, and
  ``lo_data[k]`` is valid 12 ns after it.
- ``test_se`` is registered by each group on its own edge, so it changes between two group edges, 0.5 to 4 ns after a
  ``test_clk`` edge, never in the middle of a group's window.
- To capture, the tester drops ``test_se`` before a group 0 edge and raises it 40 ns later. Each group samples the low
  level once and captures on its next edge, so the groups capture in order 0 to 3, 10 ns apart.
- A full load takes as many group periods as the longest chain has flops.
- After scan test the flops hold the last pattern, so the chip is reset (``rst_n`` and ``apb_presetn``) before
  operation, with ``test_mode`` lowered while the clocks are stopped.

The chain description ``doc/scan_chains.txt`` is written by ``make scan-chains`` from the stitched database. For each
chain it gives the group, the scan input and output pins, the length and the number of lockup latches, and then every
element from scan input to scan output, each flop with its clock tree (``core``, ``link_west``, ``link_east`` or
``apb``) and each lockup latch (``sg13g2_dllrq_1``) where it stands. A lockup latch sits where a chain passes from one
clock tree to the next and holds its bit for half a ``test_clk`` period.

Memory BIST and boundary scan
-----------------------------

Both run through the IEEE 1149.1 TAP with its 4-bit instruction register. The instruction codes and data registers
are in the interface document under "Test access port".

A memory BIST run goes as follows:

#. Load ``MBIST_CONTROL`` (1000) with ``run`` = 1 and the injection bits 0.
#. BIST waits for a swath in flight and one pending behind it, then holds the core and runs March C- on every port of
   the twelve SRAMs. Its length is in the test document under "Memory BIST".
#. Read ``MBIST_STATUS`` (1001) until ``done`` is 1, then read the twelve fail flags.
#. Load ``MBIST_CONTROL`` with ``run`` = 0 to release the core. The next commit starts a swath without a reset.

The release sets ``IRQ_STATUS.BIST_END`` (revisions C1 and D), so the controller on the APB can wait for ``irq`` instead
of polling ``STATUS.BIST`` before it commits.

Commits are rejected while BIST holds the core. ``jtag_trst_n``, a TAP reset by ``jtag_tms`` and ``rst_n`` each end a
run through the quiet sequence that the SRAMs need around ``BIST_EN``. The injection bits flag a memory at its first
read, which tests the path from each memory to its fail flag.

Boundary scan covers every signal pin but the clocks (``clk_core``, ``li_clk``, ``apb_pclk``, ``test_clk``),
``test_mode`` and the five TAP pins, 70 cells in all. Their order is in the test document under "Boundary-scan
register". ``SAMPLE/PRELOAD`` loads the output values first, and ``EXTEST`` then drives them, ``lo_clk`` included,
from the falling ``jtag_tck`` edge in Update-IR. The links and the APB are kept idle while ``EXTEST`` is selected. No
BSDL file is part of the hand-off.

Notch
-----

The south-east corner of the core, about 1.3 mm east-west by 0.8 mm north-south, is kept for the next revision's
temperature sensor. The database holds its box as the block property ``notch`` (x1 y1 x2 y2 in um), which was
1399.68 381.78 2750.40 1213.38 in r18b and r20.

- The core outline excludes it, so it has no rows, cells or macros.
- The power grid is built with a blockage there. A pair of ring-wide straps runs along each of its two inner edges,
  and every strap that it cuts ends on them.
- Signal routing is blocked on Metal1 to Metal5 over the notch, 2 um inside its inner edges
  (``NOTCH_ROUTE_MARGIN``), so that the rows beside it keep their pin access.
- The layout check fails on a supply shape or a signal wire in the notch.
- The GDS fill (Activ, GatPoly and metal) covers the notch like the rest of the die, and is drawn again with the next
  revision.
- The pads beside the notch are supply pads and slow pins (``apb_prdata``, ``irq``).

The routing blockage came after r18b, whose Metal5 signal wires still cross the notch.

Revisions
---------

The hand-off is revision D, a new layout of the RTL in ``rtl/``. Its function is revision C1's with faults DR31 to
DR34 of the design review mended, and it reads ``REVISION`` 0x04 and IDCODE 0x4A5E_A04F. Revision D has no spare-cell
islands, because it is a new layout and C's islands were placed on C's database. A metal-only fix of D therefore has
no spare cells to use.

Revisions A to C1 are built and judged at commit 09214f1, and their views, pin lists, chain descriptions and results
are made there. Revision A is the layout of run r20. Revision B is a functional ECO on A's final database that adds
the mirror (tile word 0 bit [12], interface document under "Input link") and corrects fault DR24. Revision C is B with
islands of spare cells in its filler space, and revision C1 is a metal-only ECO on C, made of C's spare cells, that
adds the ``BIST_END`` interrupt. B, C and C1 keep A's die, pads, pad order and supplies.

A controller should find the revision (see "Telling the revisions apart") before it sends a tile with bit [12] set,
since revision A ignores the bit and places the tile unmirrored.

Revision A has fault DR24. When a swath's last position holds two page tiles, the end of that swath is lost on its
way to row shear 1, and the next swath is written to the wrong half of the line buffer, so its output is wrong. On
revision A a controller should send at most one page tile in the last position of a swath that another swath
follows, or pulse ``rst_n`` and commit the settings again before the next swath, since a core reset clears row shear
1. Both ways follow from the fault's cause and were not simulated.

Revisions A to C1 also have faults DR31 to DR34 of the design review, and on them a controller keeps ``COLUMN_STEP``
within -0.71875 to 0.71875 in swaths of more than four bands to avoid the stall of DR33, a rule that follows from the
fault's cause and was not simulated.

Each revision's chains hold flops of their own, so scan patterns are made from the chain description of the revision
under test.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ``REVISION``
     - ``IDCODE``
   * - A
     - 1.0
     - 0x01
     - 0x1A5E_A04F
   * - B
     - 1.1
     - 0x01
     - 0x2A5E_A04F
   * - C
     - 1.2
     - 0x01
     - 0x2A5E_A04F
   * - C1
     - 1.2
     - 0x03
     - 0x3A5E_A04F
   * - D
     -
     - 0x04
     - 0x4A5E_A04F

Software on the APB reads ``REVISION``, which tells C1 and D from each other and from the rest without the TAP. The
version field of ``IDCODE`` tells A from B and C. Software cannot tell B from C and does not need to, because C
differs from B only in spare cells that nothing uses. A controller uses the mirror on B, C, C1 and D, and
``BIST_END`` on C1 and D.

Spare cells of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C carries the spare cells for a later metal-only fix, and C1 is built from them. They stand in islands on a
grid of about 240 um over the standard-cell rows, each island within about 20 um of its grid point. No island lies in
the notch or under a macro or its halo. Every island holds the same 21 cells, 316 um2 in all.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's scan flop, so that a used spare can join a chain
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 2
     -
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 2
     -
   * - ``inv``
     - ``sg13g2_inv_2``
     - 1
     -
   * - ``aoi``
     - ``sg13g2_a22oi_1``
     - 1
     -
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     -
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 1
     -
   * - ``buf``
     - ``sg13g2_buf_4``
     - 2
     - a new branch for a net that has no room for more loads
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 2
     - hold delay
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - antenna diode, left open
   * - ``tielo``
     - ``sg13g2_tielo``
     - 4
     - ties the island's inputs low
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - ties the flops' ``RESET_B`` high

- Every spare and tie cell is named ``spare_<row>_<column>_<kind><n>``. Row and column place the island on the grid,
  counted from 0 at the south-west corner of the core, kind is the first column of the table and n counts the cells
  of that kind in the island from 0. The tie nets are ``spare_<row>_<column>_low<n>`` and
  ``spare_<row>_<column>_high<n>``.
- Every spare input is tied by its island's own tie cells. Data, scan and clock inputs are tied low and the flops'
  reset high. The 30 inputs tied low are shared by the four ``tielo`` cells, so no tie net has more than eight loads,
  the kit's fanout limit.
- Outputs are left open. The spare flops have no clock and are in no scan chain.

The island map is ``doc/spare/islands.txt`` at commit 09214f1, which the flow writes from revision C's database. A
metal-only fix may use only the cells of these islands and the tie cells already there, since it can add no cell. A
spare is taken into use by moving its inputs from the tie net to the new nets, and any input that it does not need stays
tied.

Not signed off
--------------

Revision D is judged by ``make signoff`` with ``signoff/overfall.toml`` and the project's own scripts. It is signed
off only when the command gives ``SIGNOFF PASS``, which one open item stands against.

- The routing check's ``top_layer`` item counts the chip's 80 signal terminals, each on its TopMetal2 bond pad, as
  signal nets above Metal5. It did so in every sign-off run of revisions A to C1, and we take it as a fault of the
  command (``signoff/pending``). With it open the command gives ``SIGNOFF OPEN`` at best.
- The layout check of ``make signoff-scripts`` stands in for the item. It holds every signal net to Metal1 to Metal5
  and allows no signal shape above Metal5 but a terminal on its bond pad.

Hand-off views
--------------

``make views`` writes revision D's views from the final database into ``$(FLOW_BUILD)/views``, and none of them is
committed. The views of revisions A to C1 are made at commit 09214f1. Each corner is written in an OpenROAD session of
its own with only that corner's libraries read, because with several corners read a fast view takes slow delays. The pin
list and the chain description are committed in ``doc/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS with seal ring and fill
     - ``overfall.gds``
     - copy of the ``gds`` stage's output (kit seal ring, our Activ, GatPoly and Metal1 to Metal3 fill, kit metal
       fill)
   * - Abstract
     - ``overfall.lef``
     - ``write_abstract_lef``
   * - Netlist
     - ``overfall.v``
     - ``write_verilog``, cells without a signal pin (fillers, pad spacers, corners) left out
   * - Netlist with supply pins
     - ``overfall_power.v``
     - the same with ``-include_pwr_gnd``
   * - Timing models
     - ``overfall_slow_1p08V_125C.lib``, ``overfall_typ_1p20V_25C.lib``, ``overfall_fast_1p32V_m40C.lib``
     - ``write_timing_model`` on the func constraints and the corner's parasitics, clocks propagated
   * - Parasitics
     - ``overfall_slow_1p08V_125C.spef``, ``overfall_typ_1p20V_25C.spef``, ``overfall_fast_1p32V_m40C.spef``
     - ``extract_parasitics`` as sign-off extracts, below
   * - Constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
     - copies of ``constraints/``, which read each other from their own folder
   * - Pin list
     - ``doc/pin_list.txt``
     - ``make pin-list``
   * - Scan chains
     - ``doc/scan_chains.txt``
     - ``make scan-chains``

Each SPEF holds the routed wires extracted with the kit's nominal rules (``IHP_rcx_patterns.rules`` of the PDK's
OpenRCX set) and the via resistance of each cut set as sign-off sets it: Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1
4 ohm and TopVia2 2.2 ohm. Resistance is the same nominal value in all three files. Capacitance, to ground and
coupling, is scaled by 1.12 in the slow file, 1.0 in the typical one and 0.88 in the fast one, which is the spread of
the kit's min and max rule sets that sign-off applies. The files carry the scaled values under a 1 pF unit, where
sign-off's own files carry nominal values under a scaled unit.

The timing models hold the chip in func mode at their corner, with delays that leave out the 5% derate, which the
user's constraints apply. The SDC defines ``lo_clk`` as a clock on its output pin, so the models give ``lo_clk``'s
arcs against itself and the output link against ``li_clk``. The delay from ``li_clk`` to ``lo_clk`` is not in them,
and the output link is best timed against ``lo_clk`` with the budgets above. ``shift.sdc`` finds its group clocks
with OpenSTA queries when it is read, so it needs OpenSTA or a timer with the same commands.

What was checked
~~~~~~~~~~~~~~~~

The recipe was checked on revision A. We ran ``make views`` at two threads in a clean checkout of commit f1d1699, on the
final database and GDS of its closing run r20 (``make signoff``). Every flow stage was reported up to date, so none ran
again, and the three corner sessions and the copies took 151 s. The views were then compared with the files that
sign-off exported and judged in the same run. ``make pin-list`` on r20's database, in a checkout of commit e069ba3 whose
stage inputs are those of f1d1699, wrote a pin list identical to the committed one. The pin list's own check in the
table below is ``tests/pin_list/run_check.sh``, which ``make signoff-scripts`` runs on the final database of each
revision. It writes the list again from the database and holds it to the pad settings and to the func and shift
constraints, and its probe (``tests/pin_list/probe.sh``) must see it fail on a copy with two pads swapped and one delay
changed. It passed on r20's database (revision A) and on r22's (revision B).

.. list-table::
   :header-rows: 1

   * - View
     - Checked against
     - Result
   * - GDS
     - the file that sign-off's DRC deck with density and its LVS read in r20
     - byte for byte the same (the SHA-256 that sign-off recorded), with no DRC marker and LVS clean
   * - Abstract
     - the database's die area and chip terminals
     - 3,130 um square, all 84 terminals with the same name, direction, use, layer and rectangle
   * - Netlists
     - the two netlists that sign-off exported from the same database (the one without supply pins is the netlist
       that its gate-level bench ran on)
     - identical
   * - Parasitics
     - sign-off's SPEF of each corner, line by line (2,382,240 lines a file)
     - all 285,228 resistances identical, and all 1,377,204 capacitances equal to sign-off's value times its unit to
       within 1 part in 100,000, which is the rounding of the 6 digits that both files write. The typical files
       differ only in their date.
   * - Timing models
     - the arrival at ``li_ready`` (3 pF) in func at each corner, in an OpenSTA session of our own on sign-off's
       database, SPEF and constraints, and in sign-off's own setup report at the slow corner
     - model times 1.05 equals the arrival on both edges. Rising, 4.677 ns gives 4.911 (slow), 2.818 gives 2.959
       (typical) and 1.929 gives 2.025 (fast).
   * - Constraints
     - ``constraints/`` at f1d1699, and sign-off's constraints as read in each mode and corner of r20, after reading
       the copies on the views netlist
     - the same files, and the same constraints as read in every mode and corner once the clocks are propagated as
       sign-off propagates them
   * - Scan chains
     - the description that the stitching stage of r20 wrote
     - the same as ``doc/scan_chains.txt``
   * - Pin list
     - the flow's pad settings (``PADS_*``), ``constraints/func.sdc`` and ``constraints/shift.sdc``, and the loads of
       the locked limits
     - 98 pads, each edge in the listed order, every pin's direction, clock, delays and load the same. ``jtag_tdo``
       carries 8 pF against the 10 pF of the other outputs, which the check prints as its one listed exception (the
       TAP header's load, inside the tri-state pad's tables)

The same recipe wrote the views of revisions B (r23), C (r27) and C1 (r29), and each GDS is byte for byte the file
that its sign-off judged. Their other views were not compared one by one as A's were.

Not checked:

- revision D's views other than the GDS, which is byte for byte the file that its sign-off judged in r34 and r35
  (the SHA-256 in sign-off's report), written by ``make views-only`` on r33's final database

- the models' setup and hold checks at the inputs, and the models in any timer other than OpenSTA
- the abstract in any tool but OpenROAD, whose obstructions are the layout's shapes widened and merged by the tool's
  default, so that on TopMetal2 they also cover the bond pads that hold the terminals
- a DRC or LVS run of its own on the GDS in the ``views`` folder, which is the same file as the one judged
