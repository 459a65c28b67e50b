Overfall-RIE design review
==========================

Before design work, the architecture plan was read against the requirements, with concrete cases worked through it.
A second reading of the plan against the requirements added findings DR13 to DR18. Each finding below holds its
failing case, its severity, the fix and the test or run that covers it. "Not run yet" marks a covering test or run
that does not exist yet or has not passed. Bench results are from the sign-off bench check at the commit that
changed this table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At 0.5 degrees the row step is 0.28/64 pixel, which a 1/64 step stores as 0, so the chip shears instead of
       rotating. At 45 degrees 26.51/64 stored as 27/64 drifts 0.97 pixel by row 127.
     - High
     - Steps and offset accumulators carry 24 fraction bits. Only the tap phase is rounded to 1/64.
     - Model test of the drift over 8,192 rows (passes, and fails with 1/64 steps), and bench runs ``turns``
       (0.3 degrees), ``workload`` and ``workload_negative`` (45 degrees), bit-exact against the model.
   * - DR2
     - Row shear 1 integer offset 5 puts columns 36 to 39 in one word. Whole-word writes from two tiles leave one
       to three wrong pixels at three places in every such row.
     - High
     - The line-buffer write mask comes from four pixel-lane enables. Transposer and compositor RAMs keep whole-word
       writes.
     - Bench run ``residues`` (offsets of every residue modulo 4, changing column base), bit-exact.
   * - DR3
     - At 1.79 degrees output row y shifts by about y/32 pixels, so fixed 128-pixel windows lose columns from both
       neighbouring swaths, and from row 4,096 on the whole row is background.
     - High
     - Each band carries a column base, the shears work in sheet columns modulo 128 and the FPGA cuts each band at
       its base. The specification derives the seam-free width and the controller steps swaths by it.
     - Model test reassembling adjacent swaths against a whole-sheet rotation (no wrong pixel at W, fails at
       W + 2), and bench run ``residues`` with a changing base.
   * - DR4
     - Two pages meeting inside a swath at 45 degrees. Rotated one after the other, page B's first output row comes
       about 7,070 cycles after page A, when 96 seam rows have left with background where B belongs.
     - High
     - The compositor sits between the transposer and row shear 1 and merges the page tiles of each position in the
       sheet frame, before the sheet is rotated. Page tiles carry only their clipped pixels.
     - Bench run ``workload`` (two pages meeting inside tiles, links at full rate), bit-exact, with its row_cycles.
   * - DR5
     - At +45 degrees with positions left to right, column 127 needs the band's last tile while the first must wait
       for old rows to be read. The column pass idles about 700 cycles a band, and row_cycles x P is about 1,350.
     - High
     - Positions of a band run against the column slope, set by ``CONTROL.DIRECTION``. Row shear 1 carries the
       boundary pixel from the position already seen.
     - Bench runs ``workload`` and ``workload_negative``: row_cycles 74 at both signs (row_cycles x P = 148), with
       the column bases of the specification's Throughput section. The output link's floor is 73.6.
   * - DR6
     - After a random-fill load, one capture pulse through all twelve group gates clocks four times the flops of a
       shift edge, which the tester supply cannot take.
     - High
     - Capture uses the same staggered group clocks as shift, one group a test clock edge.
     - Capture-mode SDC with ``scan_g0`` to ``scan_g3`` timed by sign-off: capture setup and hold met in r20
       (+0.54 ns and +0.08 ns), and the scan simulation's capture check in each group, which passes on the r20
       netlist.
   * - DR7
     - The TAP loads the MBIST instruction mid-swath. ``BIST_EN`` changes while the loop holds ``MEN`` high, and
       March C- data leaves on ``lo_data``.
     - Medium
     - ``BIST_EN`` comes from a ``clk_core`` flop and changes only while the sequencer is idle, with every ``MEN``
       and ``BIST_MEN`` low a cycle either side. ``jtag_trst_n`` ends BIST the same way.
     - Bench run ``mbist`` (BIST requested mid-swath, ``jtag_trst_n`` mid-BIST) passes. The RTL assertion on the
       quiet cycles runs only in the test unit bench, since the sign-off bench is built without assertions.
   * - DR8
     - 3 pF and 10 pF board loads against the output pads' 2.1 pF limit fail every output, and a buf_4 driving the
       input pad gives a 4 ns edge and -4.1 ns on ``lo_ready``.
     - High
     - The loads stay. The pads' outside pins are listed as board-loaded and held to their tables. Inputs are
       modelled by a 0.5 ns edge at the pad.
     - Sign-off electrical, sdc and slack checks in every mode (r20): sdc passes and the 31 board-loaded pad pins
       are held to their tables. ``jtag_tdo`` carries the TAP header's 8 pF, inside the 10 pF tables of the kit's
       tri-state pads.
   * - DR9
     - With one link tree balanced across the die, ``li_ready`` takes 5.38 ns against 5.2, and ``li_data`` misses
       hold by 0.56 ns.
     - High
     - Two link trees that are not balanced: west for receive and ``li_ready``, east for transmit and ``lo_clk``,
       with no ``li_clk`` path between them. One delay cell per link input for hold.
     - Sign-off slack and port budget checks on ``li_ready`` and ``li_data`` at all corners: met in r13, with the
       ``li_ready`` register and pad driver beside the pad and clocked from its gate.
   * - DR10
     - A clock lead sized at the fast corner gives 0.64 ns at the slow corner, and 964 SRAM inputs miss their
       0.85 ns hold by 0.12 ns.
     - High
     - The SRAM clock lead is sized at the slow corner, at least 0.85 ns, and paths into the SRAMs are budgeted at
       about 7.1 ns.
     - Sign-off hold slack (r13: no RAM input among the hold misses) and the hold-buffer area script (0.94% in r13).
   * - DR11
     - With a 1.0 x 1.0 mm notch the east pad row beside usable core has 18 slots for 19 link pads and 4 supply pads.
     - Medium
     - The notch is about 1.3 mm east-west by 0.8 mm north-south, its long side on the south edge. The east edge
       keeps about 20 slots beside usable core.
     - Floorplan check script (pad sides, pads beside usable core, notch keep-out), which passes in CI, and the
       routed picture of r13.
   * - DR12
     - Two banks side by side are 1,371 um, so a 1.4 mm array leaves a 29 um gap for the loop.
     - Medium
     - The array's two columns stand 100 um apart and the loop sits in that gap. Run r14 showed that 100 um is too
       little for the array's north-south routes (452 nets crossed mid-array east of it), so the gap is 200 um.
     - Placed timing of the loop within 5% of the period (r11, +0.087 ns). With the 100 um gap the loop's nets were
       detoured round the array after repair (r13, -4.74 ns). With 200 um setup met at global route (r15, +0.05 ns).
       The routed loop missed by 1.00 ns at sign-off (r16). With the scan flops free to size and the ECO on the
       routed extraction no loop path misses in r18b, and r20 meets func setup with +0.175 ns.
   * - DR13
     - The last shift round clocks groups 0 to 3 at 0, 10, 20 and 30 ns. A ``test_se`` that fans out unregistered
       with 16 ns of input delay changes inside another group's edge, and the shift and capture SDCs hold it constant,
       so its path is never timed.
     - High
     - ``test_se`` is registered once for each group, by that group's own gated clock, so each group's scan enable
       changes just after its edge and its fan-out has nearly 40 ns. The pad and these paths are timed in shift and
       capture with ``test_se`` free.
     - Shift and capture SDCs with ``test_se`` free, timed by sign-off: shift and capture setup and hold met in
       r20, after the ECO's shift-hold rounds (r19, without them, missed hold on ``test_se`` by 0.14 ns).
   * - DR14
     - At 0.5 degrees an output column next to a window edge takes half its value from background, in row shear 1
       and again in row shear 2, so 128 seam-free columns cannot be had at any nonzero skew.
     - High
     - The specification derives the seam-free width with each window's losses (at most 126 at nonzero skew) and
       the controller steps swaths by it.
     - Model tests reassembling adjacent swaths stepped by the seam-free width (pass), and failing with a step of
       W + 2 (``test_reassembly``, ``test_wider_step_fails``).
   * - DR15
     - The controller writes the next swath's offsets while 90 rows are still draining, and a 40-bit offset takes
       five 8-bit writes, so the core could shear with a half-written or early value.
     - High
     - Settings take effect only through ``COMMIT``, as one set. A set committed during a swath waits as pending
       until that swath has left, and the next swath's first band word is read only then. A commit while a set is
       pending is rejected.
     - Bench run ``backpressure`` (two swaths, the second committed during the first) and ``registers`` (a commit
       while pending is rejected), both passing.
   * - DR16
     - Shift current is concentrated in one compact group for its 10 ns phase. The averaged shift IR run gives that
       region a quarter of its current, so a 6% local drop reads as 1.5%.
     - High
     - Shift IR is run once for each group, with the power of that group's phase, and each run is held to 1.6%.
     - Per-group shift IR runs (``make ir-shift``): worst group 1.48% against 1.6% in r13.
   * - DR17
     - ``rst_n`` alone clears the core's copy of the settings while the registers still read back the programmed
       angle, so the next swath is printed without skew correction.
     - High
     - After ``rst_n`` the core holds no set and no swath starts until the next commit, which resends every
       register. A commit during the core reset is rejected with an error.
     - Bench runs ``resets`` (each reset alone, re-commit, a swath after it bit-exact) and ``registers``, passing.
   * - DR18
     - Random fill in scan toggles ``BIST_EN`` and ``MEN`` with the test clock running, and ``rst_n`` mid-BIST
       clears ``BIST_EN`` asynchronously, both without quiet cycles.
     - Medium
     - The SRAM wrappers hold every ``MEN``, ``BIST_MEN`` and ``BIST_EN`` low in scan mode. ``rst_n`` clears the
       memory enables at once and ``BIST_EN`` two ``clk_core`` edges later, synchronously.
     - Bench runs ``mbist`` and ``shift_power`` pass. The quiet-cycle assertion runs in the test unit bench only.

Revision B
----------

The plan of revision B (a mirror added to the quarter turn as a functional ECO on revision A's routed database) was
read against the requirements in the same way and gave DR19 to DR23. Building it gave DR24 and DR25. Figures are
from runs r22 and r22b unless a row says otherwise, and the stages and checks named below run at commit 09214f1,
where revisions B to C1 are built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR19
     - ``mirror`` placed beside ``turn`` in the packed ``tile_t`` shifts the bit index of the members on one side, so
       register matching pairs A's ``queue_tile[i][k]`` with another field of B's, and an ECO that picks the new bit
       by index wires a clip bit into it.
     - High
     - ``mirror`` is the first member of ``tile_t`` (bit 46). Before the ECO, ``flow/mirror_names.py`` compares the
       synthesized register names of A and B and stops on any difference but the new flops and two listed pairs of
       merged registers (DR25).
     - The name comparison in ``make mirror-synth`` (passes, and fails with the merged pairs left out of the list),
       and sign-off's equivalence on revision B.
   * - DR20
     - Synthesis shares turn[1] between page row and page column, so an XOR on all of turn[1]'s loads gives the
       q = 2 image for q = 0 with the mirror and q = 3 for q = 1.
     - Medium
     - The edit is made on the six nets where A's netlist forms the page column after the swap mux: bits 0 of the
       even and odd pixel (``beat_issue[6]``, ``beat_issue[4]``), and bits 1 to 4, which the two pixels share
       (``beat_issue[5]``, ``page_column_even[2:4]``). Each was found by evaluating A's netlist over all 2^19
       values of the issued descriptor's turn bits, the queue pointer and the sheet counters.
     - ``flow/mirror_check.py`` in ``make mirror-edit``: every register whose D logic the edit touches equals the
       patched synthesis on 16,384 random states, and the same check fails on DR20's faulty edit (17 registers
       differ). The bench's ``mirror`` run on B's final netlist and sign-off's equivalence.
   * - DR21
     - A new flop on the nearest leaf can land on a ``li_clk`` or ``apb_pclk`` leaf, or on the early SRAM branch
       0.85 ns ahead, against 0.056 ns of hold margin.
     - Medium
     - Each new flop takes the reset and scan enable of its sibling bit (``turn[1]``, ``tile[21]``,
       ``queue_tile[i][21]``) and is stitched into the chain right after it. It takes the sibling's clock leaf where
       that leaf drives fewer than the kit's eight loads, and otherwise the leaf with the most room under the same
       parent buffer, which has the sibling's domain, group and depth (r22 put four leaves at 9 and 10 loads).
     - Sign-off's crossings, clocks and hold checks on B, and the scan simulation on B's final netlist.
   * - DR22
     - Fillers placed at global route give way to the new cells, and each could count as a start cell removed or a
       cell added against caps of a few tens.
     - Medium
     - The frozen check was first run on A's own ECO stage (``signoff/overfall_eco_trial.toml``, from r20's routed
       database to its final one). It counted no filler as added or removed (cells_added 497, cells_removed 0 with
       every filler taken out and placed again), and fillers only in ``base_layers``. B's configuration leaves
       ``base_layers`` out with its reason and needs no filler exception (r22's ``FILLER_*`` matched nothing, which
       the check fails).
     - That trial's record (run r22), and the frozen check on B.
   * - DR23
     - The plan counted about six flops and one XOR, then seven flops and 20 to 25 cells.
     - Low
     - The issue descriptor is read from the queue without a register, so B's synthesis adds six flops. The edit
       list holds 32 cells: 6 flops, 14 gates of their load logic, the issue mux, 6 XORs, 4 IDCODE gates and the
       inverter of DR24. B's goals cap cells added at 45 and nets rerouted at 150: the edit list, a buffer for each
       start net that the edit loads past the fanout limit, slew repair, antenna diodes, and the neighbours that the
       detailed router moves (36 in r22).
     - The frozen check's figures against B's goals.
   * - DR24
     - A swath whose last position holds two page tiles, followed by another swath. ``ovf_seq`` sets ``swath_last``
       on the last page tile only, while ``ovf_comp`` keeps a position's marks from its first page tile, so row
       shear 1 never sees the swath end and writes the next swath to the other half of the line buffer. Revision A
       has this fault. Its cases never send a swath after one that ends on two page tiles.
     - High
     - Revision B sets ``swath_last`` on every page tile of the swath's last position (``rtl.patch``). The ECO gives
       ``tile[38]``'s load logic the inverted load enable in place of the term that holds ``last_tile``. Revision A
       keeps the fault, which the integration notes list.
     - Bench run ``mirror`` (its first swath ends on a position with two page tiles) on B's RTL, synthesis and final
       netlist. It fails on A's RTL with the mirror bits cleared.
   * - DR25
     - Synthesis merges registers that always hold one value (row shear 2's ``tap_b0`` and ``tap_a1``, and the
       ``expect_access`` flags of BIST checkers 6 and 7) and keeps one name of each pair by merge order, which
       differs between A's run and B's, so a strict name comparison stops the ECO.
     - Low
     - The pairs are listed in ``MIRROR_MERGED`` with their reason. B's database keeps A's names, and equivalence
       pairs merged registers.
     - The name comparison and sign-off's equivalence on revision B.

Revisions C and C1
------------------

The plan of release 1.2 (spare-cell islands on revision B's database as revision C, and a metal-only ECO on them as
revision C1) was read against the requirements and gave DR26 to DR30. The study of mutant 111 gave DR31, a fault of
revisions A to C1 that revision D mends. Figures are from runs r25 and r27 unless a row says otherwise, and the
stages of C and C1 run at commit 09214f1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR26
     - One tie cell per island would drive about 30 inputs against the kit's fanout limit of 8, and ties split by
       the flow would fall outside the spare name pattern.
     - High
     - Four ``sg13g2_tielo`` and one ``sg13g2_tiehi`` per island, each tie net at most eight loads
       (``SPARE_TIE_LOADS``), all named ``spare_<row>_<column>_<kind><n>``. 48 islands of 21 cells, 1008 cells and
       15,154 um2, utilization 54.43% to 54.77% against the stage's stop at 55%.
     - Sign-off's electrical check on C (37 of 37), the frozen check with the spare exception (9 of 9), and the
       stage's summary.
   * - DR27
     - A metal-only edit that loads full nets cannot meet fanout, slew and hold without repair, which adds cells.
     - High
     - ``flow/metal.tcl`` picks every net that it loads by room (under eight loads, the same tree for clock, reset
       and scan enable, data after its hold delay), puts a spare delay in front of ``bist_seen_previous``, and runs
       no repair. ``flow/metal_report.tcl`` reads every mode at both corners on the edit's own extraction and stops
       on a violation. The trial edit on C's first database passed all eight reports with no cell added, so C's
       recipe and places were kept.
     - The trial's record (r25), C1's timing and electrical checks, and its frozen figures.
   * - DR28
     - Antenna repair after detailed routing inserts diodes, a base-layer change.
     - Medium
     - Two open ``sg13g2_antennanp`` per island. The edit's loop connects the nearest spare diode to a net that
       ``check_antennas`` still names, and inserts none. C1's edit routed 47 nets in r25 and 49 after the tie fix
       of r28, with no violation either time, so no diode was used.
     - C1's antenna check and its frozen ``base_layers`` check.
   * - DR29
     - ``BIST_END`` is undefined for a hold shorter than the synchronizer and across ``apb_presetn``.
     - Medium
     - The interface states the outcome at the edges (set once for each hold that ``STATUS.BIST`` shows, either
       value for a hold under two ``apb_pclk`` periods, nothing for a fall while ``apb_presetn`` is low), and the new
       flops reset with ``apb_presetn``.
     - Bench runs ``mbist`` and ``resets`` on C1's RTL, synthesis and final netlist.
   * - DR30
     - A new bench run would be the thirteenth, over the command's twelve.
     - Medium
     - The change is covered inside the twelve runs (``mbist``, ``resets``, ``registers`` and ``tap``).
     - C1's design and bench checks.
   * - DR31
     - A swath ends when its output word count is reached. A band that no output reads is waited for only at its
       first beat, so with or without a pause of the input link the last output word can leave while the rest of
       that band is still to come. The sequencer then ends the swath, and a pending set takes the leftover input words as the
       next swath's first. Row shear 1 then sees ``closed`` rise inside a segment, which is why mutant 111's
       clearance rule does not hold in the core of revisions A to C1.
     - High
     - Fixed in revision D. A swath ends only once its last output word has entered the output link's FIFO and all
       of its own input words have been read from the link and gone through row shear 1 into the line buffer,
       whatever the input link's pauses.
     - The bench, see the verification plan, "Revision D bench".

Revision D
----------

Revision D mends DR31 and the three further faults of revisions A to C1 given below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR32
     - Two swath ends a ``clk_core`` cycle apart, for example a swath followed by a pending set of 0 bands. The done
       toggle flips twice within one ``apb_pclk`` period, so the two changes cancel before the APB side samples
       them, and ``IRQ_STATUS.SWATH_DONE`` is set for neither end.
     - Medium
     - The toggle has an acknowledge from the APB side. One toggle is in flight at a time, and ends that come
       meanwhile are sent as one more toggle, so every swath end sets ``SWATH_DONE``.
     - The bench, see the verification plan, "Revision D bench".
   * - DR33
     - A swath of 8 bands at ``COLUMN_STEP`` 0.75. In a swath of more than 128 rows one output row reads about
       127 x 0.75 + 2 rows at once, and a band that arrives position by position needs up to 31 rows more, so
       above about 0.74 the 128-line buffer stalls for good. The chip hung after 141 output rows.
     - High
     - A commit of more than four bands with ``COLUMN_STEP`` above 0.71875 (0x00B8_0000) or below -0.71875 is
       rejected like any rejected commit, and the specification's range says so. The chip does not process such a
       swath but rejects it. 0.71875 leaves room above sin 45 degrees (0.7071), so every rotation within 45
       degrees is accepted, and swaths of up to four bands take any ``COLUMN_STEP`` from -1 to 1.
     - The bench, see the verification plan, "Revision D bench".
   * - DR34
     - t(X) wraps from 32767 to -32768 along an output row. The two rows of a pair can then lie on either side of
       the 16-bit wrap, and the signed compare that picks the pair's low row takes the higher one, so the row walk
       and its assertion fail across the wrap.
     - Low
     - Rows of the column shear wrap at 16 bits, as every sum wraps at 40, and the pair's low row is chosen by the
       sign of the 16-bit difference of its two rows.
     - The bench, see the verification plan, "Revision D bench".
