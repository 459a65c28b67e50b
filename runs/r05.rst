r05: placed timing within the goal
==================================

This run took a copy of the RTL at 01:24 (35,312 cells, 35,286 without buffers and ties, 6,203 flops, 562,755 um2),
after its owners had pipelined the long paths of r02 and r03. The placed core met the goal of -0.43 ns on
``clk_core``, with -0.415 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - WNS (ns)
     - TNS (ns)
     - Failing
     - Worst path
   * - loop
     - -0.415
     - -13.28
     - 86
     - ``u_colshear.queue[0]`` to ``u_colshear.port_b_address``
   * - other
     - -0.176
     - -0.18
     - 1
     - ``u_colshear.u_pairs.stage3_pair`` to ``ready_entered``
   * - link
     - -0.130
     - -0.13
     - 1
     - ``u_link_tx.link_data[14]`` to ``lo_data[14]``
   * - interpolator
     - +0.278
     - 0
     - 0
     -
   * - SRAM read
     - +0.806
     - 0
     - 0
     -
   * - APB
     - +2.728
     - 0
     - 0
     -
   * - SRAM write and address
     - +3.870
     - 0
     - 0
     -

The floorplan check failed on a check of its own: it compared the notch's corner with the core's by exact equality
of two floating-point values, and 2680.32 from the property did not equal 2680.32 from the database::

    FAIL  the notch is the south-east corner of the core

It now allows 1 um. The same run showed the lower bank pair 18.4 um behind the upper one, not 20, because each bank
position was rounded to the row grid on its own. Positions are now rounded away from the edge that they are measured
from, and the rows of pairs are stacked from the bank below (r07: 22.2 um, channels 101.5 um).

Stage times: synth 30 s, floorplan 6 s, pdn 12 s, scan 1 s, place 168 s. ``signoff run --early`` passed lock, sdc,
constrained and exceptions.
