r11: placement of the RTL after the throughput work
===================================================

This run placed the RTL of commit 566f6f5 (the same RTL as commit a1fcb1e) with the flow of commit 84109dc, through
``make place check-flow check-floorplan`` with 4 threads, in 5 min 52 s. Since r07 the column pass has a window test
on every read and the writer a narrower overwrite rule, which added about 4,500 cells to the rotation.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (RTL of 01:24)
     - r11
   * - Cells after synthesis
     - 35,312
     - 40,012 (6,787 flops)
   * - Cells placed
     - 39,631
     - 44,764
   * - Cell area
     - 684,883 um2
     - 762,141 um2
   * - Utilization over the notched core
     - 53.0%
     - 52.9%
   * - ``clk_core`` WNS
     - +0.159 ns
     - +0.087 ns
   * - Worst overall (``lo_data`` against an ideal ``lo_clk``)
     - -0.488 ns
     - -0.703 ns
   * - Hold WNS, ideal clocks
     - -0.597 ns
     - -0.599 ns

Placed timing at the slow corner, with scan flops, 5% derate and 3% uncertainty, by class::

    class             wns_ns     tns_ns  failing    paths  worst path
    link              -0.703     -1.215        3     1355  u_core.u_link_tx.link_data[13]_reg/Q -> lo_data[13]
    interpolator       0.087      0.000        0     1117  u_core.u_comp.queue_head[0]_reg/Q -> u_core.u_rotate.u_rs1.segments.band[8]_reg/D
    other              0.159      0.000        0     4911  u_core.u_comp.queue_head[0]_reg/Q -> u_core.u_comp.tokens[2]_reg/D
    loop               0.602      0.000        0     1162  u_core.u_rotate.u_colshear.store_address[0][9]_reg/Q -> ...port_b_address[21]_reg/D
    sram_read          0.833      0.000        0      704  u_core.u_lb_bank3.u_macro/B_DOUT[18] -> u_core.u_rotate.u_colshear.read_word[7][18]_reg/D
    apb                2.940      0.000        0     1073  u_core.u_regs.prdata[0]_reg/Q -> apb_prdata[0]
    sram_write         3.245      0.000        0      264  u_core.u_mbist.g_bank[7].u_check.write_reg/Q -> u_core.u_lb_bank1.u_macro/B_BIST_REN

``clk_core`` meets the trial goal of -0.43 ns with +0.087 ns. The three failing endpoints are output-link ports
timed against an ideal ``lo_clk``; r10 shows them after the tree. The flow and floorplan checks passed. The loop
still sits in the right-hand pair channels, not in the 100 um gap between the bank columns (r06 tried a region and
lost 0.6 ns). Nothing was routed from this placement; the routed layout of r10 is of the older RTL.
