Overfall-RIE timing constraints
===============================

Overfall-RIE has three functional clock domains (``clk_core``, the link clock ``li_clk`` and ``apb_pclk``) and the
TAP clock ``jtag_tck``, all asynchronous to each other. In scan test a root mux in each functional domain switches it
to ``test_clk``, and twelve group gates, four per domain, split every domain into four scan groups that are clocked
on successive ``test_clk`` edges. We time the chip in four modes, each with its own SDC file in ``constraints/``.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Held by case analysis
     - Left free
   * - func
     - ``func.sdc``
     - ``test_mode`` = 0, ``test_se`` = 0, ``test_clk`` = 0, TAP EXTEST flop = 0
     - ``BIST_EN``
   * - mbist
     - ``mbist.sdc``, which reads ``func.sdc``
     - as func
     - ``BIST_EN``
   * - shift
     - ``shift.sdc``
     - ``test_mode`` = 1, ``jtag_tck`` = 0, ``jtag_trst_n`` = 0, TAP EXTEST flop = 0
     - ``test_se`` and the four registered scan enables
   * - capture
     - ``capture.sdc``, which reads ``shift.sdc``
     - as shift
     - as shift

``func.sdc`` is also the file that the flow places, builds the clock tree and repairs against.

Every signal pin has a pad, so every port budget counts from the clock at its pin. The clock's way through its pad,
the root mux, the group gate and the tree is part of each budget, as the board sees it, and no delay carries a
``-reference_pin``. The registers of the two link trees sit apart from the mean arrival of ``li_clk`` on purpose and
are listed under ``[[timing.offset]]`` in ``signoff/overfall.toml``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period (ns)
     - Setup uncertainty (ns)
     - Modes
   * - ``clk_core``
     - port ``clk_core``
     - 8.695
     - 0.261
     - func, mbist
   * - ``li_clk``
     - port ``li_clk``
     - 10
     - 0.30
     - func, mbist
   * - ``lo_clk``
     - port ``lo_clk``, generated from ``li_clk``
     - 10
     - 0.30
     - func, mbist
   * - ``apb_pclk``
     - port ``apb_pclk``
     - 40
     - 1.2
     - func, mbist
   * - ``jtag_tck``
     - port ``jtag_tck``
     - 40
     - 1.2
     - func, mbist
   * - ``test_clk``
     - port ``test_clk``
     - 10
     - 0.30
     - shift, capture
   * - ``scan_g0`` to ``scan_g3``
     - ``GCLK`` of ``u_core.u_dft.u_{core,link,apb}_gate{g}.u_cell``, generated from ``test_clk``
     - 40
     - 1.2
     - shift, capture
   * - ``lo_clk``
     - port ``lo_clk``, generated from ``scan_g3`` at link gate 3
     - 40
     - 1.2
     - shift, capture

- Setup uncertainty is 3% of the period. Hold uncertainty is 0.05 ns on every clock.
- Cells and nets are derated by 5%, early and late. The macros and pads have slow, typical and fast views, so no
  instance needs the 10% typical-only derate.
- The phase counter in ``ovf_dft`` counts every ``test_clk`` edge, and the gate of group g passes the edge that follows
  count g. Group g therefore rises 10 ns after group g - 1, and ``scan_g{g}`` takes ``test_clk`` edges
  {2g + 1, 2g + 2, 2g + 9}: rising at 10g ns, falling 5 ns later, period 40 ns.
- ``lo_clk`` leaves from the east link tree through a kit mux (``u_core.u_lo_clk_mux.u_cell``) and its pad. The output
  link counts from that pin, so the east tree and both pads fall out of the ``lo_*`` budgets except for their
  variation.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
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
   * - APB requests, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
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
     - 8 (``jtag_tdo``)
   * - ``li_data[k]``, ``lo_data[k]``
     - shift, capture
     - ``scan_g{k/4}``
     - 2.0 / 16.0
     - 0.0 / 28.0
     - 10
   * - other pins whose registers lie in one group
     - shift, capture
     - that group's ``scan_g``
     - 2.0 / 16.0
     - 0.0 / 28.0
     - 10
   * - ``test_se`` and other pins that reach several groups
     - shift, capture
     - ``test_clk``
     - 0.5 / 4.0
     - 0.0 / 7.0
     - 10
   * - ``rst_n``, ``apb_presetn``, ``jtag_trst_n``
     - all where free
     - none
     - ``set_max_delay`` 8.0
     -
     -

The figures come from the specification's limits:

- The APB and scan budgets are one 40 ns cycle: inputs arrive 16 ns (40%) after the edge and hold 2 ns (5%), and
  outputs have 12 ns of clock-to-out, which leaves 28 ns for the board or tester.
- ``jtag_tdo`` is launched on the falling edge of ``jtag_tck``, 20 ns before the rising edge that samples it, so
  an output delay of 8 ns leaves 12 ns of clock-to-out.
- The link output budget is tightest at ``li_ready``: 10 - 4.5 - 0.30 = 5.2 ns from the ``li_clk`` pin to the
  ``li_ready`` pin. At the slow corner with the 5% derate the kit's Liberty gives 0.11 ns for the input pad, 0.16 ns
  for the root mux, 0.17 ns for a lightly loaded group gate, 0.46 ns clock-to-output and 3.31 ns for the 16 mA pad
  at 3 pF. That is 4.21 ns and leaves about 1.0 ns for the west tree and the boundary mux. The 4 mA pad would
  leave nothing.
- The link input hold is 1.0 ns after the ``li_clk`` pin, against about 0.45 ns of clock path to the gate output plus
  the west tree, so the capture flops need the west tree to stay shallow or a delay cell each.
- ``lo_ready`` makes a round trip. The east tree, the ``lo_clk`` mux and pad, 4.5 ns on the board, the input pad
  and the load enables must fit in one ``li_clk`` period at the same tree. The east tree cancels, and the same
  figures leave about 1 ns.

Test pins
~~~~~~~~~

Chain k shifts in on ``li_data[k]`` and out on ``lo_data[k]`` and belongs to group k / 4, so these pins are timed
against that group's clock. For the other pins in test mode, ``shift.sdc`` looks up the scan groups of the registers
that each pin feeds or is driven by, at the time the file is read, and so follows the flow when it moves flops
between group gates:

- A pin whose registers all lie in one group gets that group's clock and the 40 ns budget.
- A pin that reaches several groups gets ``test_clk`` and the budget of its 10 ns period. It must change within 4 ns
  after a ``test_clk`` edge, which is between two group edges.

``test_se`` reaches the four scan enable registers in ``ovf_dft``, one per group, each clocked on its own group's edge,
so it always falls in the second case. This is the hazard of staggered scan: the tester must switch ``test_se``
between two group edges, never 16 ns after one of them. The registered enable then has a whole group period to reach
its group's scan flops, and that path is timed from ``scan_g{g}`` to ``scan_g{g}``.

Inputs and loads
----------------

Inputs are modelled by their edge at the pad, ``set_input_transition`` 0.5 ns, with no driving cell. The board net
is driven by the FPGA or the tester, not by a core cell, and a ``sg13g2_buf_4`` driving the 3.2 pF of a board net and
pad gives an edge of about 4 ns, which would add several nanoseconds to every input and to the ``lo_ready`` round
trip. The sign-off driver check passes with the transitions.

The loads are the board's: 3 pF on the link pins, 8 pF on ``jtag_tdo`` (the TAP header) and 10 pF on the others,
and 10 pF on every other pin in test mode, where the tester is the load. All exceed the output pads' Liberty
``max_capacitance`` at the slow corner (2.1 pF), and 10 pF exceeds it at every corner, while the output pads' delay
tables reach 15 pF. The outside pins of every output pad are therefore listed under ``[[timing.macro_pin]]`` and held
to the range of their tables. ``jtag_tdo`` needs a tri-state pad, and the kit's tri-state pads have tables to 10 pF
with their own pin, so the 8 pF header load and the pad's 0.24 pF stay inside them.

Exceptions
----------

Each exception carries its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - Case analysis ``test_mode``
     - all
     - A static pin, set before operation or scan test starts.
   * - Case analysis ``test_se`` = 0, ``test_clk`` = 0
     - func, mbist
     - The board holds the test pins low in operation. ``test_se`` only feeds the scan enable registers, whose
       outputs ``test_mode`` masks, and ``test_clk`` only clocks the phase counter, which ``test_mode`` holds at zero.
   * - Case analysis ``u_core.u_tap.extest_reg/Q`` = 0
     - all
     - EXTEST is board test and belongs to none of the four modes, so the boundary muxes pass the chip's own outputs
       and ``lo_clk``.
   * - Case analysis ``jtag_tck`` = 0, ``jtag_trst_n`` = 0
     - shift, capture
     - The TAP is not scanned and the tester holds it in Test-Logic-Reset through scan test.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` from the three reset pins
     - all where free
     - Resets assert asynchronously and are released through a reset synchronizer in each domain. In test mode they
       reach the flops directly and change only between patterns.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` between ``li_clk`` and ``clk_core``,
       both ways
     - func, mbist
     - Link FIFOs: Gray pointers and reset flags into synchronizers, words read after the synchronized pointer.
   * - The same between ``apb_pclk`` and ``clk_core``, both ways
     - func, mbist
     - Commit handshake and status into synchronizers, the settings set and the commit answer held by the handshake.
   * - The same between ``jtag_tck`` and ``clk_core``, both ways
     - func, mbist
     - BIST run request and status into synchronizers, injection bits static while a run is requested.
   * - The same from the ``li_clk`` and ``apb_pclk`` registers to ``jtag_tck``
     - func, mbist
     - The boundary-scan register samples the output registers in Capture-DR.
   * - ``set_multicycle_path -setup 2 -end`` and ``set_false_path -hold`` from ``lo_ready`` to ``jtag_tck``
     - func, mbist
     - The boundary-scan register samples ``lo_ready`` in Capture-DR. Its input delay counts from ``lo_clk``, whose
       edge reaches the pin about 6 ns after ``li_clk``'s, and the next ``jtag_tck`` edge came 2.09 ns too early in
       r16. The two clocks have no phase relation and the sample is only shifted out, so the check moves to the
       following ``jtag_tck`` edge.
   * - Generated clocks ``scan_g0`` to ``scan_g3`` on the group gates, ``lo_clk`` on its port
     - as listed above
     - The group waveform and the forwarded clock.

The bound of 8 ns lies under the shortest period, 8.695 ns, so the bits of a Gray pointer reach their synchronizers
within one destination cycle. There is no clock group and no false path other than the hold cuts above, and the
one multicycle path runs between two asynchronous clocks. The crossings themselves, with their schemes, are listed under ``[[crossing]]`` in
``signoff/overfall.toml``.

We keep ``BIST_EN`` free in both functional modes. It is a ``clk_core`` flop that switches in operation, and no arc
or condition of the three SRAM views depends on ``BIST_EN``, so a case value on it would change no path. Both the
functional and the BIST ports of the macros are timed in func and mbist alike, and the mbist file is the func file.

Shift and capture read the same constraints. Capture uses the same staggered group edges as shift, and the scan
enables are registers that change on those edges, so no case value can tell the two modes apart. Both modes time
the union of the shift and capture paths.

Settings paths
--------------

The worst setup path of revisions A and B, +0.175 ns at the slow corner in func and mbist, starts at the sequencer's
settings register (``u_core.u_seq.settings[163]_reg``, bit 0 of ``ROW1_STEP``) and ends at
``u_core.u_rotate.u_colshear.u_pairs.stage5_distance[17]_reg``. It runs through the pair generator's window
distance, where ``ROW1_STEP`` and twice it are added to the tracked shift and the 24-bit carry enters the nine-bit
floor. Its capture clock also arrives 0.53 ns before its launch clock.

The path is timed as a single-cycle path, but it is not exercised every cycle. The settings register loads only when a
swath starts and keeps its value for the whole swath. At that load the pair generator holds no pair, because the swath
before has ended, which needs its last output word sent and the column shear idle. The swath's first pair reaches stage
5 only after row shear 1's first write and the row preparation, which alone takes more than 40 cycles.

We timed the path on A's and B's final databases with their hand-off parasitics (OpenROAD, slow corner, 5% derate),
once as the SDC has it and once with a two-cycle setup multicycle from all 228 settings flops (hold kept on the
launch edge). The multicycle was set in that timing session only.

.. list-table::
   :header-rows: 1

   * - Slack at the slow corner (ns)
     - Single cycle
     - Settings at two cycles
   * - This path
     - +0.175
     - +8.870
   * - Worst setup path of ``clk_core``
     - +0.175 (this path)
     - +0.216 (to ``u_core.u_mbist.g_bank[5].u_check.fail_reg``), +0.215 in revision B

A multicycle would raise the worst setup slack by about 0.04 ns, since the next path is a single-cycle one. We
therefore set none, and the constraints time the settings paths as single-cycle paths.

Known gaps
----------

- Board test is timed in no mode. The EXTEST paths from the boundary update register through the boundary muxes to
  the pads are cut by the case value, and the boundary register's samples of input pins and of the east link clock
  are timed from the pins' own clocks, as the timer aligns the two clocks. A bound of 8 ns cannot hold them, since the
  APB input delay alone is 16 ns. These paths run at 25 MHz and are a pad, a wire and one mux long.
- ``li_data[k]`` also feeds its link receive flop. Unless that flop is in group k / 4, or in the group 30 ns after
  it, the functional path from the pin is timed from the wrong group edge and fails: before the flops are moved,
  all receive flops hang on link gate 0, and ``li_data[12]`` to ``li_data[15]`` miss by about 8 ns in shift.
- A non-scan output whose registers fall into several groups after the flow moves flops gets the 10 ns ``test_clk``
  budget, which a 10 pF pad cannot meet. Such an output changes twice in one tester cycle and needs its registers kept
  in one group.
- The TAP and its synchronizers are timed only in func and mbist.
- The SDC names ``u_core.u_tap.extest_reg/Q`` and the kit cells of the group gates and the output clock mux by their
  flattened names, which hold as long as synthesis flattens with "." and keeps the kit cells' instance names.

What was run
------------

- ``signoff run --early`` read all four modes on the synthesized netlist and on the placed database of the flow
  (scan flops in, chains not yet stitched). Lock, sdc, constrained and exceptions passed in both, with 26
  exceptions, each matching paths and none a blanket.
- The crossings check ran on the database after scan flop insertion. Every crossing of every mode fell under an
  entry, and the synchronizer and qualified structures held.
- Our own timing of the placed database in func and shift, with ideal clocks, showed ``li_data[12]`` to
  ``li_data[15]`` missing by about 8 ns in shift, as described above. The other misses in that run lie on nets that
  placement had not buffered yet, the scan enable above all.

On the routed database ``signoff run`` times every mode and corner with the built trees and their propagated latencies,
and holds the port registers to their clock's mean arrival except those under ``[[timing.offset]]``. In run r30 every
path and port budget of revision A met its setup and hold checks, the worst at +0.175 ns in setup and +0.056 ns in hold,
and the tightest port at +0.289 ns (``li_ready``). The results note gives the tables.
