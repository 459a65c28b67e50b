r09: scan chains and clock trees
================================

This run took the placed design of r07 (the RTL of commit 84109dc, passed to make as ``SYNTH_FILES`` from an archive
of that commit, since the RTL in the work tree was being edited) through two new stages: ``chains`` stitches the
scan chains, and ``cts`` builds the clock trees and repairs timing after them.

Scan chains
-----------

Groups are horizontal bands, group 0 in the south, with a quarter of the scan flops each. The west pads run from
``li_data[0]`` in the south to ``li_data[15]`` in the north, so the bands follow the pad order. Inside a group, the
chain of pad k is a quarter of the band by height, and its flops run tree by tree (west link tree, core, APB, east
link tree), each tree west to east in 40 um strips.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops in chains
     - 6,027 (groups 1,506, 1,507, 1,507, 1,507)
   * - Chain lengths
     - 376 and 377, spread 0.27%
   * - Lockup latches
     - 16, one to three in 12 of the 16 chains
   * - Scan flops left out
     - 30, the status synchronizers into the TAP and the TAP's reset synchronizer
   * - Scan enable repair (shift constraints)
     - 1,085 buffers in 13 nets
   * - Tie cells split to a fanout of 8
     - 664 ``sg13g2_tielo``, 3,633 ``sg13g2_tiehi``

The first try stopped on a scan flop that no group gate clocks::

    Error: chains.tcl, 87 chains: u_core.g_status\[0\].u_status_sync.first_stage_reg is clocked by core_jtag_tck,
    which is no group gate

The status synchronizers into the TAP run on ``jtag_tck``, which the shift constraints hold low, so they cannot
shift. The stage now leaves them out of the chains and lists them. They are still scan flops with their own Q on SI,
so the scan exclusion list in ``flow/config.mk`` should name them in a later run.

DR9 asks for the link receive flops on the west tree and the transmit flops on the east tree, while every flop goes
to its group's gate. The receive flop behind ``li_data[k]`` is put into group k/4 whatever its location. Every
transmit flop goes to group 3, because the east tree hangs on link gate 3 (the shift constraints already derive
``lo_clk`` from that gate). Link gate 3 then serves both trees: it drives the west flops of group 3 directly and the
east tree through a root buffer of its own (``link_east_root``), so the tree builder never balances the two.

Clock trees
-----------

The first two tries measured the SRAM clock lead on an empty list of flop pins (the clock property is an object,
not a name) and put 48 delay cells in every core tree, and the report crashed the session (``Signal 11``) in a
clock-expanded hold report of the forwarded clock. Reports now run in a session of their own. A tree builder buffer
had also been put ahead of the RAM root buffer, which the stage takes out again::

    cts: removed clkbuf_1_0__f_u_core.u_comp.clock ahead of sram_clock_root
    cts: removed clkbuf_0_u_core.u_comp.clock ahead of sram_clock_root

The lead is then trimmed group by group::

    cts: core group 0 earliest flop 4.487 ns, latest RAM pin 4.757 ns
    cts: core group 0 earliest flop 5.695 ns, mean 5.958 ns
    cts: core group 2 earliest flop 3.493 ns, latest RAM pin 4.757 ns
    cts: core group 2 earliest flop 5.695 ns, mean 5.847 ns
    cts: 39 delay cells for the SRAM clock lead

Late arrivals at the slow corner with placement parasitics, from the clock pad:

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Root (ns)
     - Sinks, min to max (ns)
   * - Core group 0 to 3
     - 1,468, 1,262, 1,426, 1,223
     - 2.00 to 2.68
     - 5.73 to 6.47
   * - SRAM
     - 44 pins
     - 3.24
     - 4.38 to 4.62
   * - Link west, gates 0 to 3
     - 41, 251, 15, 5
     - 1.09 to 1.10
     - 1.38 to 1.73
   * - Link east
     - 80
     - 1.76
     - 3.53 to 3.93
   * - APB, gates 2 and 3
     - 70, 206
     - 2.73, 2.86
     - 3.93, 4.22 to 4.39

The earliest core flop is 0.94 ns after the latest RAM pin, and the mean lead is 1.50 ns. The west tree reaches its
flops 0.29 to 0.56 ns after the gates, against the planned 0.35 ns. The clock takes 2 ns from the ``clk_core`` pad to
the core gates and another 3.5 ns through the delay cells and the tree, so the core's insertion delay is about
6 ns at the slow corner. Most of that is the RAM tree itself (1.2 to 1.4 ns below its root buffer) which the flop
trees must exceed by the lead. A faster RAM tree would shorten every core tree.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (func, placement parasitics)
     - r07, ideal clocks
     - r09, after the tree and repair
   * - Setup WNS, all clocks
     - -0.488 ns (``lo_data[14]``)
     - -2.298 ns (``lo_ready``)
   * - Setup, ``clk_core`` worst
     - +0.159 ns
     - +0.09 ns
   * - Hold WNS
     - -0.597 ns
     - -4.172 ns (``lo_data[3]``), -0.11 ns elsewhere
   * - Hold buffers
     -
     - 234 cells, 0.51% of cell area
   * - Cell area
     - 684,883 um2
     - 766,138 um2

The output link was left out of repair, because the flow loads both corners and the forwarded ``lo_clk`` then
mixes them. Timed one corner at a time from the same database, the output link still misses::

    slow  lo_ready -> u_core.u_link_tx.link_data[0]_reg    -2.51 ns setup
    slow  lo_ready -> u_core.u_tap.data_shift[28]_reg      -2.79 ns setup
    slow  u_core.u_link_tx.link_data[3]_reg -> lo_data[3]  -0.39 ns hold
    fast  u_core.u_link_tx.link_data[3]_reg -> lo_data[3]  -0.44 ns hold

``lo_clk`` leaves through its output pad at 3 pF, 1.73 ns at the fast corner against 0.96 ns for a falling
``lo_data`` bit, so the data leaves ahead of the clock edge it is timed against. ``lo_ready`` is timed from that same
late pin edge, and 4.5 ns after it leaves too little of the cycle for the east tree and the flop. Both are budget
questions for the output link, not repair.

Shift-mode hold repair, tried and taken out
-------------------------------------------

In shift and capture every domain of a group runs on one test clock, and the core trees run about 4 ns behind the
link west tree. A second session repaired hold against the shift constraints::

    0 |       0 |       0 |            0 |    +0.0% |  -4.970 | -869.230 | u_core.u_dft.shift_enable0_reg/D
    final |   0 |    1928 |            0 |    +1.4% |  -1.619 | -345.679 | u_core.u_regs.row1_step[16]_reg/D

The 1,928 buffers sat on paths that are crossings in operation, and functional setup fell to -7.15 ns
(``u_link_tx.link_data`` in ``li_clk``) and -4.33 ns (``u_link_rx.u_fifo.read_data`` in ``clk_core``). The step was
taken out of the flow. Adding the shift constraints as a second mode in the repair session crashed the timer
(``Assertion '__n < this->size()' failed`` in the parasitics), so both modes could not be repaired together here.
Shift and capture hold stays open. It needs the test trees of a group aligned (delay in the link and APB trees in
test mode only, or the RAM lead taken from ahead of the core gates), not buffers.

Stage times: chains 45 s, cts 274 s, its report about 90 s.
