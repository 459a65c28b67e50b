Overfall-RIE verification plan
==============================

We check the RTL with one self-checking bench of ``overfall``, ``tests/overfall_tb.sv``, written from the interface
document and this specification. Its pixel runs are bit-exact against vectors that the reference model writes. The
bench has at most twelve runs, all under 40 s together on the RTL, and a watchdog in each.

Reference model
---------------

``model/`` is Python. It computes the pixel arithmetic of the specification, writes the link words and expected output
words of each case into ``tests/cases/`` (committed, with ``model/make_cases.py`` as their generator), and has its own
tests in ``model/test_model.py``:

- the shear step drift over 8,192 rows at 0.5 and 45 degrees, against the exact rational shift (design review DR1);
- adjacent swaths stepped by the seam-free width and reassembled, against one whole-sheet rotation (DR3).

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of plain ``$readmemh`` files, one hexadecimal word a line.

.. list-table::
   :header-rows: 1

   * - File
     - Words
   * - ``counts.hex``
     - Three lines, 32-bit words: the number of lines in ``settings.hex``, ``input.hex`` and ``output.hex``
   * - ``settings.hex``
     - APB writes in order, {address, data} as 16 bits. A write of 0x01 to 0x05 is a commit, and a case with several
       swaths has a commit for each.
   * - ``input.hex``
     - Input link words of all swaths in order, 16 bits
   * - ``output.hex``
     - Expected output link words of all swaths in order, 16 bits

The bench writes the settings of the first swath and commits, then offers the input words. It writes each later
swath's settings and commit as soon as the commit before has been taken, so a pending set is always exercised.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``workload_pos45``
     - +45 degrees, 8 bands, two pages meeting inside tiles (complementary clips), both other rules, links at full rate
   * - ``workload_neg45``
     - The same at -45 degrees
   * - ``turns``
     - All four quarter turns at a 0.3 degree skew, 4 bands
   * - ``residues``
     - Row shear 1 integer offsets of every residue modulo 4, with a nonzero column base that changes every band,
       4 bands
   * - ``small``
     - Two short swaths (2 bands each) at 2 degrees, for link back-pressure, starved input and resets
   * - ``overwrite_pos45``
     - +45 degrees, 24 bands of three page strips, for the overwrite rule with links at full rate
   * - ``sparse``
     - One band at 2 degrees with a page narrower than a position, so three of its four positions are empty
   * - ``back_to_back``
     - 5 bands of empty positions at 33.09 degrees whose last two serve no output column, then one band of page
       tiles with no skew
   * - ``long_neg45``
     - -45 degrees, 16 bands whose last three serve no output column, a page tile in every position and a second in
       position 1, then one band with no skew
   * - ``pause_neg45``
     - ``workload_neg45``, whose last band serves no output column, then one band with no skew
   * - ``zero_pending``
     - One band with no skew, then a set of 0 bands
   * - ``column_limit``
     - 8 bands at ``COLUMN_STEP`` 0.71875 (``DIRECTION`` 1) and -0.71875 (``DIRECTION`` 0), then 4 bands at 0.75
   * - ``row_wrap``
     - One band whose column shift t(X) wraps from 32,767 to -32,768 between columns 63 and 64

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=workload``
     - ``workload_pos45`` bit-exact, prints ``FIGURE row_cycles N`` (longest interval, in ``clk_core`` cycles,
       between consecutive output rows from the swath's first output row on) and ``FIGURE pixels_per_clock 2``;
       the activity for power and fails when row_cycles x P is over 160
   * - ``+test=workload_negative``
     - ``workload_neg45`` bit-exact, with its row_cycles, then ``long_neg45`` (see "Revision D bench")
   * - ``+test=turns``
     - ``turns`` bit-exact, then ``back_to_back`` bit-exact with both links at full rate
   * - ``+test=residues``
     - ``residues`` bit-exact, then ``row_wrap`` bit-exact
   * - ``+test=backpressure``
     - ``small`` bit-exact with random ``lo_ready`` and gaps in ``li_valid``, then ``pause_neg45`` bit-exact with the
       input link held inside the first swath's last band
   * - ``+test=overwrite``
     - ``workload_neg45`` then ``workload_pos45`` bit-exact, with ``lo_ready`` low for 2 to 6 us between bursts of
       up to 80 ``lo_clk`` cycles, so that row shear 1 waits on the overwrite rule at many pairs of the column pass,
       then ``overwrite_pos45`` bit-exact with both links at full rate, then ``workload_pos45`` bit-exact with the
       input link paused on 70% of ``li_clk`` edges up to the last band, so that row shear 1 falls behind the column
       pass (the pauses end before the last band, which keeps the case clear of DR31), then the ``COLUMN_STEP``
       limit: five rejected commits and ``column_limit`` bit-exact
   * - ``+test=registers``
     - Every register's reset value, access type and width, the settings written again from the top address down
       and read back, unmapped addresses, the error response, commits rejected while pending and in core reset (also
       one whose setup phase follows a fall of ``rst_n``), ``irq``. ``rst_n`` is released so that an ``apb_pclk``
       edge falls between the next two ``clk_core`` edges, and a ``STATUS`` read two ``apb_pclk`` periods after that
       edge must still show ``CORE_RESET``. Then ``zero_pending`` eight times, each of which must set ``SWATH_DONE``
       and ``irq``.
   * - ``+test=resets +seed=1`` and ``+seed=2``
     - Each reset alone in mid-traffic (``rst_n`` also while page tiles stream through the transposer, in each swath
       of ``small``), an access in the first cycle after each reset ends, resets at their minimum length alone and
       together from a random state, and in each cycle of a transfer between clocks
   * - ``+test=tap``
     - IDCODE, BYPASS, SAMPLE/PRELOAD and EXTEST through the boundary-scan register
   * - ``+test=mbist``
     - All twelve memories pass, an injected fail is caught for each, BIST requested mid-swath, ``jtag_trst_n``
       asserted mid-BIST; test mode entered with every clock stopped keeps MBIST_STATUS, and ``rst_n`` in test mode
       clears it. That pulse is the only reset between a ``sparse`` swath before test mode and the same swath
       after it, and both are bit-exact.
   * - ``+test=shift_power``
     - ``test_mode`` and ``test_se`` high, random fill on the sixteen scan inputs at 100 MHz, then 1,760 cycles of
       zero fill (after the power windows), after which ``lo_data`` must read 0000. ``lo_clk`` (link gate 3 in test
       mode) must pulse with every fourth ``test_clk`` edge after ``test_mode`` rises and stay low otherwise.

Every run with the links running checks that ``lo_clk`` is high in the middle of each high phase of ``li_clk`` and
low in the middle of each low phase. Every run but ``tap``, ``shift_power`` and ``scan_hold`` fails if
``apb_prdata``, ``apb_pready``, ``apb_pslverr`` or ``irq`` changes while ``apb_pclk`` is low, outside
``apb_presetn`` and test mode, since they are launched by its rising edge.

Extra bench
-----------

The bench runs once more with ``+test=scan_hold``, as an extra bench in the sign-off configuration, so the main bench
keeps its twelve runs. The sign-off command takes it into the coverage and mutants checks, but not at a release. Its
bench and gatesim checks run the main bench alone.

The run requests memory BIST and waits 6.5 us, which puts the march in the first r0 w1 element of pass 0. It then
stops every clock, enters test mode and shifts for 1,760 ``test_clk`` cycles with ``test_se`` high and the sixteen
scan inputs low. That is 440 edges a group, more than the longest chain (411 flops in r19c). After test mode the
clocks restart and MBIST_STATUS is read until the march is done, at most 100 times. The twelve fail flags must
agree, and a march that is done must have flagged all twelve. A clean march follows and must pass.

- In the RTL and the synthesized netlist the core runs on ``test_clk`` in test mode, so the march goes on while
  every macro is held. Every memory misses the same w1 writes, and the r1 reads after test mode flag all twelve.
- On the final netlist the shift replaces the core's state. The zero fill leaves the reset synchronizers' second
  stages low, so the core is reset as test mode ends and no flag is set. There the run shows only that BIST works
  after a shift.

Each of three faults leaves one memory unflagged and fails the run:

- With the scan-mode hold removed from transposer RAM 1 or line-buffer bank 2, that memory takes the march's
  writes through the shift and passes.
- With the BIST write enable of sheet tile RAM 1 stuck high, every BIST read of it is also a write of the expected
  word. The kit's model writes through on such a cycle and returns the written word, so the words that test mode
  left at 0 read as 1 in the r1 element and the memory is never flagged.

.. list-table::
   :header-rows: 1

   * - Build
     - Starts
     - Flags after the shift
     - Result
   * - RTL
     - all ones, seed 2, zeros
     - done, all twelve
     - pass
   * - Synthesized netlist (r19c)
     - all ones, seeds 1 to 3
     - done, all twelve
     - pass
   * - Final netlist (r19c)
     - all ones, seeds 1 to 3
     - not done, none
     - pass
   * - RTL, transposer RAM 1 without the hold
     - all ones, seed 2, zeros
     - done, all but memory 1
     - fail
   * - RTL, line-buffer bank 2 without the hold
     - all ones, seed 2, zeros
     - done, all but memory 6
     - fail
   * - RTL, sheet tile RAM 1 BIST write enable high
     - all ones, seed 2, zeros
     - done, all but memory 3
     - fail

The faulty rows were run with the sign-off command's mutated RTL (mutants 10, 18 and 20), and from all ones with
copies of ``ovf_core`` that put the one macro behind a changed copy of its wrapper. Both gave the flags above. The
main bench's mbist run passes with each of the three changed copies, and its shift_power run with the two that
lack the hold.

Mutants
-------

With the extra bench the mutants check catches 29 of 30 in the draw over all modules and 19 of 20 in control logic,
and the main bench alone 26 of 30 and 19 of 20 (``signoff run signoff/overfall.toml --only
bench,gatesim,coverage,mutants -j 4`` on the r19c build, mutants 1,618 s). Two control mutants were set aside by the
command's rule for RAM pins and scan mode, without proof, and redrawn. The same run passed the bench, coverage
(98.7% of lines and 97.6% of branches) and gatesim, whose 24 items are the main bench's twelve runs on the two
netlists. Gatesim does not take the extra bench, so its netlist runs in the table above were made outside the
command.

The overwrite run catches a column-pass pair count started two pairs high, which lets row shear 1 overwrite a
line-buffer word before its last read.

The last part of the overwrite run catches the overwrite check's window-edge pair (``ovf_colshear_space.sv``,
``pair_edge``) loaded outside the snapshot state, that is from the column pass's current window start instead of
the snapshot's. Over 24 bands with both links at full rate, row shear 1 follows the column pass closely, and many
segments are cleared by the pair that holds the last column of the old row's window. When the pass starts an
output row whose window start steps by two columns between the snapshot and that pair's turn, the faulty check
looks one pair to the left. It misses that column and lets the segment be written before the column's last read,
which shows at output rows 249, 423 and 627 of the case. The run fails with the mutant at seeds 1 to 5. The catch
depends on where the windows fall. With a copy of the RTL that holds the mutant, ``workload_pos45`` under the
overwrite run's stops failed in about a third of the seeds, and a 16-band version of the new case in none.

The mbist run catches the transposer's output buffer read pointer without reset (``ovf_xpose.sv``, ``fifo_read``).
A functional reset of the specified length drains the pointer, because the clock runs and the compositor takes
beats while in reset. ``rst_n`` in test mode acts with every clock stopped, so the pointer keeps the value that
the last swath left. Page tiles pass as 512 beats and empty positions as one, so that value is the number of empty
positions modulo 8. The run takes the ``sparse`` swath before test mode and the same swath after it, with the
test-mode pulse as the only reset. With the mutant no output word leaves after test mode, and the progress watch
stops the run at 660 us.

The extra bench catches the three SRAM wrapper faults that survived the main bench: the scan-mode hold removed
for transposer RAM 1 or line-buffer bank 2, and sheet tile RAM 1 with its BIST write enable stuck high. The test unit
bench (``tests/unit/run_test.sh``) also checks them at the macro pins. Its dft run enters test mode in the middle of
a march with a line-buffer enable raised, toggles ``test_se`` for 200 ``test_clk`` cycles and fails if any macro sees
``MEN``, ``BIST_MEN`` or ``BIST_EN`` high at an edge. Its mbist_fail run changes one word inside sheet tile RAM 1 and
one inside line-buffer bank 6 between the march's write and read of them, and expects both memories flagged. The
script puts one macro at a time behind a changed copy of its wrapper and fails unless the named run fails.

The release mutants check left two survivors. One is now proved equivalent and the other stays open.

- An empty position's turn, rule and clip fields (``ovf_seq.sv``, ``next_tile``, mutant 0) left at the registers'
  values instead of zero. This mutant is equivalent at the ports of the sequencer, transposer and compositor, and so
  at the chip's ports. Revision B's draw holds the same two survivors (r22), with the mirror bit among the empty
  position's fields. ``empty_fields_induction`` below proves the mutant with the mirror bit on revision D's RTL.
  Revision B's own copy was proved by ``mirror_empty_fields_induction``, which runs at commit 09214f1.
- Row shear 1's early clearance (``ovf_rowshear.sv``, ``ahead_cleared``, mutant 111) recorded only when the head
  segment's own clearance was recorded ahead. ``ahead_induction`` proves the mutant equivalent at row shear 1's ports
  under one rule. The rule is that a clearance seen for the next segment, while the head segment was cleared only at
  its first beat, still stands at the head segment's last beat. ``ahead_space_induction`` proves the rule as long as
  the column shear's ``closed`` does not rise while a segment streams. The core of revisions A to C1 breaks that
  premise after a swath ends early (see "Early swath end"), so the rule does not hold there. Revision D ends a swath
  only once row shear 1 and the column shear are idle, but the premise has not been proved for its core, so the
  mutant stays open.

We also checked that rule in simulation. A monitor was bound to row shear 1 in a separate build of the main bench and
was not committed. Over the bench's twelve runs a clearance for the next segment was recorded in 686 segments that
were cleared only at their first beat, and none was lost by the segment's last beat. Neither ``clear`` nor ``closed``
rose inside a segment. At the 124 swath ends that carried tiles, the sequencer ended each swath at least 2,362 cycles
after row shear 1 took its last beat (the mbist run). We found no stimulus at the chip's ports that shows the mutant
at an output.

Equivalence proofs
------------------

``tests/equiv/run_equiv.sh`` runs every proof, each under a time limit, and passes a proof only on its expected
verdict. An undecided proof fails. With no arguments it runs the proofs in the table below, and all ten passed in
91 s on revision D's RTL. Revision B's two proofs, ``mirror_xpose_stream`` and ``mirror_empty_fields_induction``,
read a patched copy of ``rtl/`` that ``make mirror-source`` can no longer make, since the patches are merged. They run
at commit 09214f1 and passed there again in 3 s and 18 s. On revision D the mirror is covered by ``xpose_stream``
and ``empty_fields_induction``. The script is not part of CI.

The first proof is the PDR miter of release 1.0. It builds two copies of the sequencer, transposer and
compositor (``tests/equiv/tiles_copy.sv``) with Yosys and ``read_slang``. One copy reads ``rtl/`` and the other a
changed copy of ``ovf_seq.sv``, which the script writes at run time. It stops unless the line it changes occurs
exactly once. The harness (``tests/equiv/tiles_equiv.v``) starts both copies from all-zero flops, resets them
together in the first cycle and shares every input, the RAM read data included. It compares every output. A RAM
port is compared on ``MEN`` and on what the macro acts on, which is the other enables and the address while
``MEN`` is high, and data under the mask on a write. ABC's ``dprove`` then runs, with PDR limited to ``LIMIT``
seconds (1,200 by default). On mutant 0 that proof (``empty_fields``, which still runs when named) was undecided
after 2,785 s with the earlier limit of 2,700 s.

The other proofs run in SymbiYosys, k-induction with smtbmc and Yices, and bounded checks with ABC's ``bmc3``.
Each proof is limited to ``SBY_LIMIT`` seconds (1,200 by default). Mutant 0 is proved in two steps.

- ``xpose_stream`` proves on the transposer alone, from any state after a reset, that an empty position leaves as
  one beat marked first and last, and a page tile as 512 beats with first on the first beat and last on the last.
  The harness (``tests/equiv/xpose_stream.sv``) counts the beats taken at the output. Its invariant walks the
  beats in the read pipeline and the output buffer from the head descriptor back to the issue point.
- ``empty_fields_induction`` joins two copies of the three units (``tests/equiv/tiles_empty.sv``, with
  ``tests/equiv/tiles_units.sv``), the second with the mutant. It assumes the stream rules on the first copy's
  transposer, starts both copies from all-zero flops and compares the same outputs as the PDR miter. Its invariant
  states that every register is equal in the two copies, with a few exceptions, listed below.

  - An empty position's turn, mirror, rule and clip in the descriptor registers.
  - The byte selects and pixels of an empty position's one beat.
  - A RAM address while ``MEN`` is low.
  - The compositor's write data while no write is enabled.
  - A read-modify-write slot outside the words in flight.

  The compositor's beat count must also equal the count in the stream rules.

The invariant must allow a slot that differs, because the unit harness leaves the output word count free, and with
it the sequencer's other swath-end inputs (``input_taken``, ``input_busy``) and the done acknowledge. A swath
could then end after the first page tile of a two-tile position, and the open position would take an empty
position's beat into a slot. The proof shows that no write uses such a slot before it is written again. We did not
check whether the core can reach that case. As in the PDR miter, the RTL's own assertions are left out.

Mutant 111 is reduced, not proved. ``ahead_induction`` joins two copies of row shear 1
(``tests/equiv/rowshear_ahead.sv``), the second with the mutant. It assumes the clearance rule above on the first
copy and proves every output equal, ``swath_taken`` included. ``ahead_bmc`` drops the rule, and the copies part at
``in_ready`` in step 17, after ``check_allowed`` falls inside a segment.

The rule does not hold for the rotation unit alone. ``ahead_rotate_bmc`` (``tests/equiv/rotate_rule.sv``) holds the
settings for the whole run and the descriptor for each position, and still breaks the rule in step 19. Its swath
has zero bands, so the column shear counts the swath as written at its first write and ``closed`` rises inside row
shear 1's first segment. In the core the sequencer sends no tile for a swath of zero bands, but in revisions A to
C1 ``closed`` can still rise inside a segment after a swath ends early.

``ahead_space_induction`` (``tests/equiv/rowshear_space.sv``) narrows the rule down to ``closed``. It takes row
shear 1 and the clearance unit (``ovf_colshear_space``) alone, and leaves the column pass's side of the clearance
free: the snapshot of the pass, the band bases, ``free``, ``clear`` and ``closed``. The settings are held, the
descriptor changes only between positions, a position's last beat is its 512th, and ``clear`` comes only with
``closed`` high, as in the column shear. With the premise that ``closed`` does not rise once a segment has taken its
first beat, k-induction proves the rule together with its invariant: such a clearance stands for as long as it is
recorded. ``ahead_space_bmc`` drops the premise and breaks the rule in step 19, where ``closed`` rises inside a
segment. We also ran a bounded check by hand with both assumptions, whose target was the rule's case itself (a
clearance recorded ahead at the last beat of a segment cleared at its first beat). It reached the case in step 19,
so the assumptions do not rule it out.

Each proof has a check that must fail. ``xpose_stream_broken`` runs the stream rules on a transposer whose head
descriptor moves on at every beat. ``page_rule_bmc`` runs the two-copy harness on a page tile's merge rule with its
low bit inverted. ``ahead_bmc`` is the check for ``ahead_induction`` and ``ahead_space_bmc`` for
``ahead_space_induction``. We also ran ``empty_fields_induction``, ``xpose_stream`` and ``ahead_space_induction`` by
hand with smtbmc on Z3, and all three passed on revision D's RTL (63 s, 9 s and 3 s).

.. list-table::
   :header-rows: 1

   * - Proof
     - Change
     - Expected
     - Result
   * - ``page_rule``
     - A page tile's merge rule with its low bit inverted (PDR miter)
     - differs
     - counterexample in frame 19, 10 s
   * - ``xpose_stream``
     - None, the transposer's stream rules, mirror included
     - proved
     - k-induction at depth 4, 3 s
   * - ``xpose_stream_broken``
     - The head descriptor moves on at every beat
     - differs
     - counterexample in step 7, 1 s
   * - ``empty_fields_induction``
     - Mutant 0, mirror bit included, with the stream rules assumed
     - proved
     - k-induction at depth 3, 16 s
   * - ``page_rule_bmc``
     - A page tile's merge rule with its low bit inverted
     - differs
     - counterexample in step 19, 20 s
   * - ``ahead_induction``
     - Mutant 111, with the clearance rule assumed
     - proved
     - k-induction at depth 4, 23 s
   * - ``ahead_bmc``
     - Mutant 111, with no rule
     - differs
     - counterexample in step 17, 2 s
   * - ``ahead_rotate_bmc``
     - None, the clearance rule on the rotation unit alone
     - differs
     - counterexample in step 19, 12 s
   * - ``ahead_space_induction``
     - None, the clearance rule on row shear 1 and the clearance unit, ``closed`` not rising inside a segment
     - proved
     - k-induction at depth 8, 1 s
   * - ``ahead_space_bmc``
     - The same without the premise on ``closed``
     - differs
     - counterexample in step 19, 3 s

Mutant 111 stays a miss. The premise of ``ahead_space_induction`` does not hold in the core of revisions A to C1.
Revision D removes the early swath end that broke it there, but no proof of the premise in D's core has been made.

Early swath end
---------------

In the RTL of revisions A to C1 a swath ends on its output count alone. A band that serves no read is waited for only
until its first beat, so the rest of it can still be on the input link when the swath's last output word leaves, and a
pending set then reads the leftover words as its own. The new settings reach the rotation unit while row shear 1 and
the column shear still hold the old swath, which is how ``closed`` rises inside a segment in those cores and why mutant
111's clearance rule is false there.

Revision D ends a swath only once its own input has gone through row shear 1 and the column shear has closed it (the
specification, "Sequencer"). The ``turns``, ``workload_negative`` and ``backpressure`` runs check the end with no pause,
with no swath behind and with a pause of the link (see "Revision D bench"). Whether the clearance rule can now be
proved in the core has not been checked, and mutant 111 still survives the default draw.

Assertions
----------

- A column-shear read reaches row shear 2 within seven cycles, with no stall after the issue.
- Every ``MEN`` and ``BIST_MEN`` is low in the cycle before and the cycle after each change of ``BIST_EN``.

Both are concurrent assertions in the RTL of the unit that owns the signals.

Sign-off scripts of our own
---------------------------

``make signoff-scripts`` runs these scripts on the final netlist, database, GDS and scan chain description of
``FLOW_BUILD``, and fails if any of them fails. Each prints one PASS or FAIL line. A missing file or tool, a crash or
a time-out counts as a failure. The pin list check and its probe are described in the integration notes ("Pin list").

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checks
   * - ``scan-sim``
     - ``tests/scan/run_scan.sh`` (Verilator)
     - Flush of all 16 chains at the lengths in the description, flop order against the description, a capture in
       each group, unload of the captured state
   * - ``reset-xcheck``
     - ``tests/xcheck/run_xcheck.sh`` (Icarus)
     - No control output unknown from 100 ns into reset to 4.4 us, with ``jtag_tdo`` driven in Shift-DR
   * - ``check-layout``
     - ``flow/check_layout.tcl``
     - Hold buffers under 8% of cell area, utilization over the notched core, notch keep-out, chain lengths within
       2% traced in the database, and the description against the traced chains
   * - ``kit-drc``
     - ``flow/kit_drc.py`` (KLayout, the kit's ``run_drc.py``)
     - The kit's main deck, its extra rules (``sg13g2_maximal.drc``), off-grid and angle rules on the GDS around
       the kit's pads, bond pads, corners, pad-row fillers and RAMs, which the sign-off command holds as black boxes

The scan bench uses cell models that Yosys writes from the slow Liberty, with our own model of the scan clock gate.
Before each capture edge it reads the D pin of every chained flop. After the edge every flop of that group must hold
its old D and every other flop its old Q.

The reset bench drives every input, holds the three resets for 400 ns with all clocks running, then reads ``ID``
and an unmapped address and walks the TAP through Shift-DR. The kit's flop and latch models are copied with a 0.1 ns
delay on Q, because without it Icarus lets a flop behind a longer clock path take the new value of a flop clocked
in the same time step.

Each script was seen to fail on a bad input: a netlist with two flops of one chain swapped, a description with a
wrong length, scan enables of one group wired to another group, an unknown value forced on ``irq``, the TAP's resets
tied off, a hold-area limit set low, a database with flops cut out of a chain, a cell moved into the notch, and a
GDS with a TopVia2 cut laid half over a VDD pad's own (``make kit-drc-probe``, ``tests/kit_drc/probe.sh``, which runs
in ``make signoff-scripts`` and also checks that the final GDS passes around the same pad).

The kit DRC check cuts each of those cells out of the GDS with 20 um of the layout around it, keeping the hierarchy,
and runs ``run_drc.py`` on the cut without its density rules, which have no meaning on a cut; the sign-off command
judges density on the whole die. The decks run in the kit's deep mode and report a marker once for each cell, with
one example placement, so the script repeats each marker at every placement of its cell (and a cell variant of one
orientation at the placements of that orientation). The same decks run on a second cut of the same windows that
holds the kit's cells alone. A marker counts unless the second cut gives the same marker (such as a bond pad against
its pad cell, ``Pad.fR``, and the bond pad's own cuts under its opening, ``Pad.kR``), or it comes within 5 um of the
cut's edge, where the cut slices shapes. Both kinds are listed with their counts in
``build/ownchecks/kit_drc/kit_drc.txt``.

Limits of these checks:

- The scan bench is zero-delay and two-state. It shows connection and order, and leaves hold across the lockup
  latches to sign-off timing in shift.
- The reset bench judges the outputs only. A reset missing from logic that settles from known inputs is not found.
- The chain trace passes buffers and delay cells only, so an inverter in a chain reads as a break.
- The notch check looks at instances and supply shapes, not at signal wires.
- The kit DRC check sees only the cut windows. A rule whose reach is longer than the 5 um edge band could be broken
  by a sliced shape and not be counted, and a fault of the kit's cells alone is listed, not counted.

Revision B bench
----------------

``eco/mirror/bench.patch`` makes two changes to revision B's copy of the bench. The ``tap`` run expects IDCODE
0x2A5E_A04F, and a new ``+test=mirror`` run takes the ``mirror`` case from ``eco/mirror/cases/mirror/`` with both
links at full rate, bit-exact against the model. The case has two swaths, at ``DIRECTION`` 1 and 0, and each holds
the eight orientations (the model document describes it). A's other runs are unchanged.

Revision B's design description keeps twelve runs, A's without ``+test=resets +seed=2`` and with ``+test=mirror``.
The seed 2 resets run moves to the extra bench of revision B's sign-off configuration, beside ``scan_hold``. The
command then takes it into coverage and mutants, but not into its bench and gatesim checks.

The mirror run first failed in the case's second swath, at output word 4,113, and the cause was not the mirror:

- ``ovf_seq`` set ``swath_last`` only on the last page tile of the swath's last position, while ``ovf_comp`` keeps a
  position's marks from its first page tile. When the last position holds two page tiles, the end of the swath never
  reaches row shear 1, which does not restart its band count and shift, so the next swath's rows are written to
  line-buffer rows 64 to 127 while the column pass reads rows 0 to 63.
- A case with no mirror bit set fails the same way on revision A's RTL when its first swath ends on a position with
  two page tiles, and passes when the two page tiles sit in an earlier position. A's own cases never send a swath
  after one that ends on two page tiles (``small`` has one page tile in every position, and each workload is a
  single swath), so revision A keeps this fault (design review DR24).

Revision B's ``rtl.patch`` therefore sets ``swath_last`` on every page tile of the last position. With it,
``signoff run signoff/overfall_mirror.toml --only lock,design,bench`` passed every item: lock, the design check and
all twelve runs, in 55 s at four jobs. The two extra bench runs passed in Verilator builds of the copy before and after the fix
(``+test=resets +seed=2`` in 6.5 s, ``+test=scan_hold`` in 0.35 s). Before the fix, the other eleven runs passed
with these times (Verilator's wall time):

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
   * - ``+test=workload``, ``+test=workload_negative``
     - 0.52, 0.59 (row_cycles 74)
   * - ``+test=turns``, ``+test=residues``, ``+test=backpressure``
     - 0.39, 0.38, 0.55
   * - ``+test=overwrite``, ``+test=registers``
     - 5.49, 0.21
   * - ``+test=resets +seed=1``, ``+test=tap``, ``+test=mbist``, ``+test=shift_power``
     - 8.03, 0.40 (IDCODE 0x2A5E_A04F), 0.59, 0.01

The mirror run was also seen to fail on a design without the mirror. With the same patched bench on revision A's
RTL, it fails at the first output word (expected 0x5967, seen 0x79AC), and the ``tap`` run fails on IDCODE
0x1A5E_A04F.

Gate-level runs, coverage and mutants on revision B are those of its sign-off (the results document of revision B).

Revision C1 bench
-----------------

Revision C has B's function and runs B's bench. ``eco/metal/bench.patch`` changes C1's copy of B's bench inside the
same twelve runs, so the design description keeps B's run list.

.. list-table::
   :header-rows: 1

   * - Run
     - Added checks
   * - ``tap`` (and the IDCODE reads of ``resets`` and ``mbist``)
     - IDCODE reads 0x3A5E_A04F
   * - ``registers``
     - ``REVISION`` reads 0x03 at reset and after a write to a read-only address. ``IRQ_ENABLE`` reads back bits
       [2:0]. A write of 1 to ``IRQ_STATUS`` bit 2 leaves it clear, and ``irq`` stays low.
   * - ``mbist``
     - After a normal run ``IRQ_STATUS`` reads exactly 0x04, and ``irq`` follows ``IRQ_ENABLE`` bit 2 (low at 0x00
       and 0x03, high at 0x04). Writes of 0x00 and 0x03 leave the bit set, 0x04 clears it. The next swath sets only
       ``SWATH_DONE``, so the bit is set once. Injected runs and a long run ended by TAP reset each set it.
   * - ``mbist``, short holds
     - Five runs are ended by ``jtag_trst_n`` 1 to 5 ``clk_core`` periods after their start, so the hold lasts
       under two ``apb_pclk`` periods. Either value of ``BIST_END`` is accepted here only, and every other bit,
       ``irq`` and the core's state must be exact.
   * - ``resets``
     - ``rst_n`` ends a hold and ``BIST_END`` is set with ``irq``. A fall while ``apb_presetn`` is low is not
       reported, and a hold that outlasts an ``apb_presetn`` pulse is shown again and reported at its end.

On C1's RTL the twelve runs pass in 14.4 s of simulation (15.6 s with the checks added after release 1.2). The same patched bench on revision B's RTL fails in
``registers`` (REVISION reads 0x01), ``tap`` and ``resets`` (IDCODE 0x2A5E_A04F) and ``mbist`` (no ``BIST_END``
after the run). With B's IDCODE and REVISION values put into a scratch copy, ``registers``, ``resets`` and ``mbist``
still fail on the new bit. Mutants and coverage on the C1 copy (the sign-off's draw): lines 98.99%, branches 97.83%,
29 of 30 mutants caught and 19 of 20 in control. The survivors are B's mutants 0 and 111, and no mutant was drawn in
the changed logic.

A second draw (``--seed 2``), run to look for mutants in the change, first missed the bars: 23 of 30 overall and
13 of 20 in control. None of its 14 survivors lies in the change. The checks added to the main bench after release
1.2 (the paused-input case of ``overwrite``, the top-down settings writes, the reset release and commit-in-reset
cases of ``registers``, the APB output watch, and the zero fill and ``lo_clk`` checks of ``shift_power``) catch six
of them, and the same draw then gives 28 of 30 and 14 of 20, which meets both bars with no margin in control.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Caught by, or why not
   * - 9, 17 (scan mux chain end, link clock mux test input)
     - ``shift_power``: ``lo_data`` after the zero fill, and the ``lo_clk`` pulses
   * - 15 (core reset synchronizer's first stage without reset)
     - ``registers``: the ``STATUS`` read after the timed ``rst_n`` release
   * - 24 (APB clock gate 0 inverted)
     - ``registers``: an APB output changed while ``apb_pclk`` was low
   * - 101 (``row2_offset`` decode)
     - ``registers``: the read-back after the top-down writes
   * - 26 (column shear ``segment_column[3]`` stuck at 1)
     - ``overwrite``: the paused-input case, which needs pauses on 60% of edges or more
   * - 7 (``pslverr`` in ``COMMIT_REQUEST`` while ``apb_psel`` is low)
     - Not caught. It differs only while ``apb_psel`` is low inside a commit's wait states, which the APB protocol
       does not allow.
   * - 21 (rotation unit ``empty`` stuck at 1)
     - Not caught. The sequencer is idle while the rotation unit is busy only after a swath ends early (DR31).
   * - 92, 95 (port A enable, ``hit_b[0]``)
     - Not caught. The first gives extra reads on port A that no output uses, and the second's term was never true
       in any run, since a same-cycle write can only touch other lanes of a shared end word.
   * - 99 (``walk_distance`` bit 14)
     - Not caught. It needs a walk of more than 16,384 rows, which takes a swath of over 512 bands.
   * - 103 (``ready_entered``)
     - Not caught. It delays a pair's release by one cycle and leaves the data and row_cycles (74) unchanged.
   * - 108 (``changed`` in the clearance unit)
     - Not caught. Window starts one column off were seen in 202 to 2,101 cycles of the pixel runs, but no output
       word differed in any variant tried (pauses of 40% and 60%, random and bursty ``lo_ready``, seeds 2 to 5).
   * - 112 (row shear 1 ``take`` stuck at 1 for ``previous_low``)
     - Not caught. Row shear 1's input never pauses inside a segment in any run, since the compositor streams a
       finished position.

The reasons for 21, 95, 108 and 112 come from probe builds of the bench that were not committed. The seed-2 figures
are from ``signoff run signoff/overfall_metal.toml --only mutants --seed 2`` on C1's copy with the new bench. A
mutant that reversed the priority of a ``BIST_END`` set over a write-1 clear in the same cycle would survive if it
were drawn, because APB writes cannot be timed to that cycle from the pins, as for the other interrupt bits.

Revision D bench
----------------

Revision D mends four faults of revisions A to C1 (design review DR31 to DR34). The bench checks each of them inside
the twelve runs, at the pins and with the model's output words, and each check fails on the RTL of revision C1.

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 30

   * - Fault
     - Run and case
     - Check
     - On C1's RTL
   * - DR31 with no pause
     - ``turns``, ``back_to_back``
     - The first swath's 25 input words are offered at once, with the one-band set committed behind it. Both swaths
       bit-exact.
     - The second swath gives no output word: ``no link word moved for 300 us (input word 2086 of 2086, output word
       10240 of 12288)``
   * - DR31 with no swath behind
     - ``workload_negative``, ``long_neg45``
     - The 16-band swath bit-exact. When ``BUSY`` reads 0, all 41,200 of its input words have been taken, and
       ``li_ready`` is high four ``li_clk`` cycles later. The one-band swath committed after it is bit-exact.
     - ``swath 0 ended with 38995 of its 41200 input words taken``
   * - DR31 with a pause
     - ``backpressure``, ``pause_neg45``
     - The input link is held after band 7's first position word (word 14,594) until output word 16,384 has been
       taken at the pins, with the one-band set pending. Both swaths bit-exact.
     - ``no link word moved for 300 us (input word 15131 of 16659, output word 16384 of 18432)``
   * - DR32, lost ``SWATH_DONE``
     - ``registers``, ``zero_pending``
     - Eight tries of the one-band swath with a set of 0 bands committed behind it. After each, ``STATUS`` reads
       0x00, ``IRQ_STATUS`` reads 0x01 within ten reads and ``irq`` is high. ``IRQ_STATUS`` is cleared while the swath
       waits for its input, since a mended design may report an end after a clear that came before it.
     - ``SWATH_DONE and irq missing after 7 of 8 tries``
   * - DR33, line-buffer limit
     - ``overwrite``, ``column_limit``
     - Five commits rejected, then the case's three swaths bit-exact
     - ``a commit of 8 bands at COLUMN_STEP 00c00000 was accepted``
   * - DR34, row wrap
     - ``residues``, ``row_wrap``
     - Bit-exact with no RTL assertion
     - ``Assertion failed in overfall_tb.dut.u_core.u_rotate.u_colshear.u_pairs`` (line 685, "ROW LOW CHANGE") at
       509.2 us

The cases come from ``model/make_cases.py``, which stops if a case loses the unserved bands that it relies on.

- ``back_to_back`` is the swath of ``settings_for_swath(33.09, 232, 5, centre=(110, 89))`` with bases 195, 196, 151, -49
  and -49, whose positions are all empty, followed by one band at base 0 with a page tile in every position and
  ``BACKGROUND`` 0x33.
- ``long_neg45`` is the swath of ``settings_for_swath(-45, 580, 16, centre=(700, 256))``, whose last three bands take
  base 169. On C1's RTL its 32,768 output words leave while 2,205 of its input words are still on the link, and ``BUSY``
  has fallen.
- ``pause_neg45`` holds the link in the bench's link mode 5. Words from the held word on are offered only once the
  output count has reached the first swath's end, so the hold lasts as long as the design needs to send that swath and
  no fixed time is assumed. The case is the one that the earlier ``make fault-dr31`` test held for 100 us, with the
  second swath cut to one band.
- In ``zero_pending`` the input of try n starts 5n ns plus up to 10 ns after ``IRQ_STATUS`` is cleared, so the two swath
  ends fall at different points of the ``apb_pclk`` period. On C1's RTL only an ``apb_pclk`` edge between the two ends,
  8.7 ns apart, lets the bit through, and only try 7 passed.
- The rejected commits start from the first swath of ``column_limit`` and change ``BANDS`` and ``COLUMN_STEP``: 8 and
  0x00C0_0000 (the failing case of DR33), 8 and 0xFF40_0000, 5 and 0x00B8_0001, 300 and
  0xFF47_FFFF, and 1023 and 0x0100_0000. After each, ``apb_pslverr`` is high, ``STATUS`` reads 0x00, ``IRQ_STATUS`` 0x02
  with ``irq`` high, and the written bytes read back.
- ``column_limit`` takes ``COLUMN_OFFSET`` -48 at the positive steps and +48 at the negative one, ``ROW2_STEP``
  0x0003_EAB3 and no row shear 1. Each band's base is the window start M of its middle row (-2 for bands 0 to 3, -4 for
  bands 4 to 7), so at 0.71875 and 0.75 every read with weight lies 0 to 127 columns from its window start, and at
  -0.71875 from -2 to 129.
- ``row_wrap`` has ``BACKGROUND`` 0 and reads rows far outside the swath, so every output word is 0 whatever the row
  walk does. The check is the RTL's assertion. Verilator 5.046 evaluates concurrent assertions without ``--assert`` too,
  so the sign-off bench check fails on it as well as ``tests/run_assertions.sh``, which now runs ``residues``.

With revision D's RTL and its ``REVISION`` and ``IDCODE`` values, ``signoff run signoff/overfall.toml --only
design,bench -j 3`` passed all twelve runs in 75 s, build included, and ``tests/run_assertions.sh`` passed its six
runs. On C1's RTL that script fails ``residues`` on the assertion and ``workload_negative`` and ``backpressure`` on
their DR31 checks. The twelve runs simulate for 17.8 s together, against 12.3 s before the new cases. The runs that
gained a case took these wall times, with other jobs running on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, C1's RTL (s)
     - With the new case, D's RTL (s)
   * - ``workload_negative``
     - 0.38
     - 1.03
   * - ``turns``
     - 0.28
     - 0.54
   * - ``residues``
     - 0.18
     - 0.53
   * - ``backpressure``
     - 0.30
     - 0.68
   * - ``overwrite``
     - 4.36
     - 6.40
   * - ``registers``
     - 0.11
     - 0.57
