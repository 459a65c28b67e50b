r07: current placement
======================

The RTL copy of r05, the bank rows rounded away from their edges, and no loop region. Every check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 35,312 (35,286 without buffers and ties), 6,203 flops, 562,755 um2
   * - Cells after placement
     - 39,631, 684,883 um2 (scan flops and repair buffers)
   * - Die, core, notch
     - 3,060 um, 2,300 x 2,298 um, 1,311 x 805 um
   * - Utilization over the notched core
     - 53.0%
   * - clk_core
     - WNS +0.159 ns, TNS 0
   * - All clocks
     - WNS -0.488 ns, TNS -0.55 ns (``lo_clk``)
   * - Hold, ideal clocks
     - -0.597 ns
   * - Congestion estimate
     - 1.097

.. list-table::
   :header-rows: 1

   * - Class
     - WNS (ns)
     - Worst path
   * - link
     - -0.488
     - ``u_link_tx.link_data[14]`` to ``lo_data[14]``, 3 pF
   * - other
     - +0.159
     - ``u_mbist.g_bank[3].u_check.expect_ready`` to ``g_bank[5].u_check.fail``
   * - interpolator
     - +0.850
     - ``u_comp.queue_head[1]`` to ``u_rs1.segments.band[8]``
   * - loop
     - +0.894
     - ``u_colshear.store_valid`` to ``u_pairs.prepare_product[4]``
   * - SRAM read
     - +0.902
     - ``u_lb_bank3`` B_DOUT to ``u_colshear.read_word[7]``
   * - APB
     - +3.072
     - ``u_regs.prdata[2]`` to ``apb_prdata[2]``
   * - SRAM write and address
     - +3.739
     - ``u_mbist.g_bank[7].u_check.value`` to ``u_lb_bank6`` B_BIST_DIN

The loop class moved from -0.415 ns to +0.894 ns between r05 and r07, with nothing changed but bank rows moved by up
to 19 um, so a single placement says little about the margin of any one class. The two ``lo_data`` misses are timed
against ``lo_clk`` at its port with ideal clocks, so the forwarded clock's own tree and pad delay, which the output
link counts from, are not in them yet. The SRAM classes are timed without the planned clock lead of the SRAMs.

``check-flow`` passed with nine notes (the three resets bounded by ``set_max_delay``, the forwarded ``lo_clk``, the
phase counter idle in func). ``signoff run --early`` passed lock, sdc (46 items), constrained (33) and exceptions (3).
``check-floorplan`` passed every item. Stage times: floorplan 7 s, pdn 17 s, scan 1 s, place 118 s, and 3 min 46 s
for place, the three checks and the picture. The picture is ``r07_placement.png``.

Not run: clock tree, routing, IR, DRC. Scan chains are not stitched, and every SI pin takes its own flop's Q.
