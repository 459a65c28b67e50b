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
       clears it
   * - ``+test=shift_power``
     - ``test_mode`` and ``test_se`` high, random fill on the sixteen scan inputs at 100 MHz

Every run with the links running checks that ``lo_clk`` is high in the middle of each high phase of ``li_clk`` and
low in the middle of each low phase.

The mutants check catches 26 of 30 in the draw over all modules and 18 of 20 in control logic, and coverage reaches
98.7% of lines and 97.6% of branches (mutants and coverage only, in the mutants run of the bench of this change). The
overwrite run catches a column-pass pair count started two pairs high, which lets row shear 1 overwrite a line-buffer
word before its last read.

The last part of the overwrite run catches the overwrite check's window-edge pair (``ovf_colshear_space.sv``,
``pair_edge``) loaded outside the snapshot state, that is from the column pass's current window start instead of
the snapshot's. Over 24 bands with both links at full rate, row shear 1 follows the column pass closely, and many
segments are cleared by the pair that holds the last column of the old row's window. When the pass starts an
output row whose window start steps by two columns between the snapshot and that pair's turn, the faulty check
looks one pair to the left. It misses that column and lets the segment be written before the column's last read,
which shows at output rows 249, 423 and 627 of the case. The run fails with the mutant at seeds 1 to 5. The catch
depends on where the windows fall. With a hand-made copy of the mutant, ``workload_pos45`` under the overwrite run's stops
failed in about a third of the seeds, and a 16-band version of the new case in none.

Four survivors of the draw over all modules make no difference at the ports. One is an empty position's turn, rule
and clip fields, which no unit reads. Another is a BIST write enable stuck high during reads, which the write-through
SRAM model hides. The last two are the SRAM wrappers' scan-mode hold, which acts only in scan mode and is left to
the scan simulation on the final netlist.

Two survivors remain in control logic, and they are open:

- The transposer's output buffer read pointer without reset (``ovf_xpose.sv``, ``fifo_read``). It drains during
  any reset of the specified length, because the clock runs and the compositor takes beats while in reset. A
  copy of the RTL that holds the pointer through reset fails the resets run, but the mutant itself passes.
- Row shear 1's early clearance (``ovf_rowshear.sv``, ``ahead_cleared``) recorded at the end of the segment
  instead of mid-segment gave the same link transfers, cycle for cycle, in every pixel run. We take it as
  equivalent at the ports, which is reasoning and a simulation of a hand-made copy, not a proof.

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
