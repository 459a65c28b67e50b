r12: test-mode trees and shift hold, one corner a session
=========================================================

This run took the current RTL through the new stages after the tree (``output_link``, ``test_clock``,
``shift_hold``) twice, with 8 threads, to settle how test mode is closed. It stopped before global routing. The
first sign-off run (r10) had missed shift hold by 4.84 ns, because the core trees reach their flops about 5.5 ns
after the gates' inputs at the slow corner and the link and APB trees about 1.5 ns, so a group's domains were 3 to
4 ns apart in test mode.

Tree alignment
--------------

``flow/test_clock.tcl`` puts ``sg13g2_dlygate4sd3_1`` cells between ``test_clk`` and the test input of the link and
APB root muxes until their flops' mean arrival is within half a cell of the core flops of the same group. The
functional clocks do not pass these cells::

    test_clock: link flops 2.707 ns ahead of the core flops
    test_clock: link flops -0.259 ns ahead of the core flops after alignment
    test_clock: apb flops 2.775 ns ahead of the core flops
    test_clock: apb flops -0.191 ns ahead of the core flops after alignment
    test_clock: 10 delay cells

Hold repair and corners
-----------------------

The first pass repaired hold in shift with both corners loaded, as the functional stages do. It inserted 1,203 hold
buffers and still reported -4.29 ns on APB registers::

    [INFO RSZ-0046] Found 1182 endpoints with hold violations.
        final |       0 |    1203 |            0 |    +0.8% |  -4.290 | -1099.167 | u_core.u_regs.direction_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same database read with the slow views alone met hold in shift. The group clocks are generated at the gates,
and with both corners loaded the fast corner takes the slow latency up to the gates, about 4 ns once the link and
APB muxes carry their delay cells, so the session saw misses that do not exist at either corner. The second pass
repairs shift hold in two sessions of one corner each:

.. list-table::
   :header-rows: 1

   * - Pass
     - Hold endpoints found
     - Hold buffers
     - Shift hold WNS after
   * - Both corners in one session
     - 1,182
     - 1,203
     - -4.290 ns (as that session saw it)
   * - Slow corner alone
     - 12
     - 24
     - +0.084 ns
   * - Fast corner alone
     - 25
     - 26
     - +0.050 ns

These figures use placement parasitics. Shift setup at the slow corner was +0.41 ns worst.

Output link
-----------

The slow-corner session of ``flow/output_link.tcl`` showed the two link round trips short::

    u_core.u_link_tx.link_data[0]_reg/D   lo_ready to the east tree     -0.32 ns after repair
    li_ready (output)                     west tree to the pad          -1.22 ns

``lo_clk`` left its pad 6.9 ns after ``li_clk`` because the mux hung on ``link_east_root``, which stood beside the
link gates in the west, and reached the east edge over an unbuffered 2 mm wire. ``li_ready``'s register stood
550 um from the gate that clocked it and 1 mm from the ``li_clk`` pad. The next run moves ``link_east_root`` to the
middle of the transmit flops, puts the ``li_ready`` pad beside ``li_clk`` with the link mux, gates and the
``li_ready`` register next to them.

Not run here: global and detailed routing, and sign-off.
