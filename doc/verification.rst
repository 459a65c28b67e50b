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
     - ``workload_neg45`` bit-exact, with its row_cycles
   * - ``+test=turns``
     - ``turns`` bit-exact
   * - ``+test=residues``
     - ``residues`` bit-exact
   * - ``+test=backpressure``
     - ``small`` bit-exact with random ``lo_ready`` and gaps in ``li_valid``
   * - ``+test=overwrite``
     - ``workload_neg45`` then ``workload_pos45`` bit-exact, with ``lo_ready`` low for 2 to 6 us between bursts of
       up to 80 ``lo_clk`` cycles, so that row shear 1 waits on the overwrite rule at many pairs of the column pass,
       then ``overwrite_pos45`` bit-exact with both links at full rate
   * - ``+test=registers``
     - Every register's reset value, access type and width, unmapped addresses, the error response, commits
       rejected while pending and in core reset, ``irq``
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
     - ``test_mode`` and ``test_se`` high, random fill on the sixteen scan inputs at 100 MHz

Every run with the links running checks that ``lo_clk`` is high in the middle of each high phase of ``li_clk`` and
low in the middle of each low phase.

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

Two survivors remain:

- An empty position's turn, rule and clip fields (``ovf_seq.sv``, ``next_tile``) left at the registers' values
  instead of zero. No unit reads those fields of an empty position, and we take the mutant as equivalent at the
  ports. Its proof (below) was undecided when PDR reached its limit, so the mutant stays open. The proof
  needs the invariants that tie the transposer's queued descriptors to the beats in its output buffer, and the
  compositor's open position to a page tile at the transposer's output.
- Row shear 1's early clearance (``ovf_rowshear.sv``, ``ahead_cleared``) recorded only when the head segment's own
  clearance was recorded ahead. The record is lost only if the column shear withdraws a clearance from an unchanged
  request, which it does only at the end of a swath (``clear`` and ``closed``). The sequencer reads a swath's first
  band word only after the last output word of the swath before, so row shear 1 is never inside a segment then.
  A proof needs the core level for that rule. A miter of the rotation unit alone kept 7,345 of its 7,398 latches
  after signal correspondence, and one of row shear 1 with a stand-in check that keeps each answer until the
  request changes was undecided after 1,200 s of PDR. Neither is kept, and the mutant stays open.

Equivalence proofs
------------------

``tests/equiv/run_equiv.sh`` builds a miter of two copies of the sequencer, transposer and compositor
(``tests/equiv/tiles_copy.sv``, wired as in ``ovf_core``) with Yosys and ``read_slang``. One copy is read from
``rtl/`` and the other with a changed copy of ``ovf_seq.sv``. The script writes that copy from ``rtl/`` at run
time, and stops unless the line it changes occurs exactly once. The harness (``tests/equiv/tiles_equiv.v``) starts
both copies from all-zero flops, resets them together in the first cycle and shares every input, the RAM read data
included. It compares every output, and a RAM port on ``MEN`` and on what the macro acts on: the other enables
and the address while ``MEN`` is high, and data under the mask on a write. ABC's ``dprove`` then runs, with PDR
limited to ``LIMIT`` seconds (2,700 by default). A proof passes only on its expected verdict, so an undecided one
fails.

.. list-table::
   :header-rows: 1

   * - Proof
     - Change
     - Expected
     - Result
   * - ``page_rule``
     - A page tile's merge rule with its low bit inverted
     - differs
     - counterexample in frame 19, 11 s
   * - ``empty_fields``
     - An empty position's fields left at the registers' values (the survivor above)
     - equivalent
     - undecided, PDR stopped at its limit in frame 32 after 2,785 s: FAIL

``BUILD=build/equiv bash tests/equiv/run_equiv.sh`` runs both, in about 47 minutes. It is not part of CI, and
``empty_fields`` stands as a miss.

Assertions
----------

- A column-shear read reaches row shear 2 within seven cycles, with no stall after the issue.
- Every ``MEN`` and ``BIST_MEN`` is low in the cycle before and the cycle after each change of ``BIST_EN``.

Both are concurrent assertions in the RTL of the unit that owns the signals.

Sign-off scripts of our own
---------------------------

``make signoff-scripts`` runs three scripts on the final netlist, database and scan chain description of
``FLOW_BUILD``, and fails if any of them fails. Each prints one PASS or FAIL line. A missing file or tool, a crash or
a time-out counts as a failure.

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

The scan bench uses cell models that Yosys writes from the slow Liberty, with our own model of the scan clock gate.
Before each capture edge it reads the D pin of every chained flop. After the edge every flop of that group must hold
its old D and every other flop its old Q.

The reset bench drives every input, holds the three resets for 400 ns with all clocks running, then reads ``ID``
and an unmapped address and walks the TAP through Shift-DR. The kit's flop and latch models are copied with a 0.1 ns
delay on Q, because without it Icarus lets a flop behind a longer clock path take the new value of a flop clocked
in the same time step.

Each script was seen to fail on a bad input: a netlist with two flops of one chain swapped, a description with a
wrong length, scan enables of one group wired to another group, an unknown value forced on ``irq``, the TAP's resets
tied off, a hold-area limit set low, a database with flops cut out of a chain, and a cell moved into the notch.

Limits of these checks:

- The scan bench is zero-delay and two-state. It shows connection and order, and leaves hold across the lockup
  latches to sign-off timing in shift.
- The reset bench judges the outputs only. A reset missing from logic that settles from known inputs is not found.
- The chain trace passes buffers and delay cells only, so an inverter in a chain reads as a break.
- The notch check looks at instances and supply shapes, not at signal wires.

Revision B bench
----------------

``eco/mirror/bench.patch`` makes two changes to revision B's copy of the bench. The ``tap`` run expects IDCODE
0x2A5E_A04F, and a new ``+test=mirror`` run takes the ``mirror`` case from ``eco/mirror/cases/mirror/`` with both
links at full rate, bit-exact against the model. The case has two swaths, at ``DIRECTION`` 1 and 0, and each holds
the eight orientations (the model document describes it). A's other runs are unchanged.

Revision B's design description keeps twelve runs, A's without ``+test=resets +seed=2`` and with ``+test=mirror``.
The seed 2 resets run moves to the extra bench of revision B's sign-off configuration, beside ``scan_hold``. The
command then takes it into coverage and mutants, but not into its bench and gatesim checks.

We ran ``make mirror-cases`` (which runs ``make mirror-source``) and then ``signoff run signoff/overfall_mirror.toml
--only design,bench``. The design check passed, and 11 of the 12 bench runs. The two extra bench runs were built and
run outside the command with Verilator on the same patched copy. Times are Verilator's wall time.

.. list-table::
   :header-rows: 1

   * - Run
     - Result on revision B's RTL
     - Time (s)
   * - ``+test=workload``
     - pass, row_cycles 74
     - 0.52
   * - ``+test=workload_negative``
     - pass, row_cycles 74
     - 0.59
   * - ``+test=turns``
     - pass
     - 0.39
   * - ``+test=mirror``
     - fail at output word 4,113 (second swath, row 0, word 17)
     - 0.20
   * - ``+test=residues``
     - pass
     - 0.38
   * - ``+test=backpressure``
     - pass
     - 0.55
   * - ``+test=overwrite``
     - pass
     - 5.49
   * - ``+test=registers``
     - pass
     - 0.21
   * - ``+test=resets +seed=1``
     - pass
     - 8.03
   * - ``+test=tap``
     - pass, IDCODE 0x2A5E_A04F
     - 0.40
   * - ``+test=mbist``
     - pass
     - 0.59
   * - ``+test=shift_power``
     - pass
     - 0.01
   * - ``+test=resets +seed=2`` (extra bench)
     - pass
     - 6.53
   * - ``+test=scan_hold`` (extra bench)
     - pass
     - 0.35

The command gave ``rtl_simulation_s`` 17.35 for the twelve runs, under the 40 s that the design description allows.

The mirror run is bit-exact through the case's first swath, which holds all eight orientations at ``DIRECTION`` 1,
and it fails in the second. The cause is not the mirror:

- The second swath alone passes.
- A case with no mirror bit set fails the same way on revision A's RTL when its first swath ends on a position with
  two page tiles, and passes when the two page tiles sit in an earlier position.
- ``ovf_seq`` sets ``swath_last`` only on the last page tile of the swath's last position, while ``ovf_comp`` keeps
  a position's marks from its first page tile. The end of the first swath then never reaches row shear 1, which does
  not restart its band count and shift, so the second swath's rows are written to line-buffer rows 64 to 127 while
  the column pass reads rows 0 to 63. When both swaths have the same settings, the second swath's output equals the
  first one's word for word.
- A's own cases never send a swath after one that ends on two page tiles. ``small`` has one page tile in every
  position, and each workload is a single swath.

On a copy of revision B's RTL in which ``ovf_seq`` sets ``swath_last`` on every page tile of the last position,
the mirror run passes in 0.41 s, and so do the other eleven runs and the seed 2 resets run. That copy is not part
of ``rtl.patch``, so the mirror run fails on revision B as it stands, and the fault is in revision A too.

The mirror run was also seen to fail on a design without the mirror. With the same patched bench on revision A's
RTL, it fails at the first output word (expected 0x5967, seen 0x79AC), and the ``tap`` run fails on IDCODE
0x1A5E_A04F.

Not run yet on revision B: gatesim on its synthesized and final netlists, coverage and mutants.
