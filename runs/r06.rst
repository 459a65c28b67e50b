r06: the loop held to the gap between the bank columns
======================================================

The address-and-conflict loop drives all sixteen bank ports in one cycle, and the floorplan leaves a 100 um gap
between the two bank columns for it. In r05 the placer put the loop's queue in the channel of banks 3 and 7 (median
at 1,794 um across) and its port registers in the upper right channel, not in the gap (1,106 to 1,206 um).

We held the loop's 356 registers (``queue``, ``credits``, ``store_*`` and ``port_?_*`` of ``u_colshear``) to the gap
by an INCLUSIVE region from the lowest to the highest bank, 15 um in from both columns. They went there (x 1,121 to
1,173 um), but timing and the congestion estimate both got worse::

    interpolator      -2.295    -15.294       16     1277  u_core.u_rotate.u_colshear.tap_phase[0][0]_reg/Q -> ...product_a[0][13]_reg/D
    loop              -0.622     -2.842        9     1513  u_core.u_rotate.u_colshear.queue[0][32]_reg/Q -> ...queue[0][14]_reg/D

.. list-table::
   :header-rows: 1

   * - Figure
     - r05, no region
     - r06, loop region
   * - clk_core WNS
     - -0.415 ns
     - -2.295 ns
   * - clk_core TNS
     - -13.5 ns
     - -18.1 ns
   * - Loop class WNS
     - -0.415 ns
     - -0.622 ns
   * - Congestion estimate
     - 1.10
     - 1.46
   * - Cells after repair
     - 39,662
     - 42,392
   * - Utilization
     - 53.0%
     - 53.9%

The 70 um of rows in the gap are too narrow for the loop's registers and the logic that the placer pulls in after
them, and the read data registers spread out of the channels (down to 919 um). The region was taken out of the flow
again. A soft guide would serve better, but the placer here has fences only. The run is not a fair comparison of the
loop alone, since r05 and r06 also differ in the bank rows (r06 carries the rounding fix of r05).
