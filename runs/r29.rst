r29: C1's part of make signoff after the tie fix
================================================

r27 and r28 found that C1's edit left two tie cells of island 6_7 with no connection, which the frozen goals count
as removed. The edit now moves one input of a free spare of the island onto a tie net that would be left without a
load (``spare_6_7_delay0/A`` onto ``spare_6_7_low0`` and ``spare_6_7_buf0/A`` onto ``spare_6_7_low3``), and
``make metal`` rebuilt C1's stages in the working build: 49 nets routed, no router or antenna violation, every
mode and corner of the report stage passing. r29 is a clean clone of commit 16d7f9a whose build folder held that
build (hard links), in which ``make metal THREADS=16`` found every stage of A, B, C and C1 up to date and
``make signoff-c1 THREADS=16 SIGNOFF_FLAGS=--record`` ran C1's sign-off, its five shift IR runs and the own scripts.
A first try at b8d5d5d judged nothing, since ``make signoff-c1`` alone found no ``build/signoff`` folder; each
revision's part now makes it.

The run took 62 minutes and exited 0. C1's sign-off gave ``SIGNOFF OPEN overfall-metal (not signed off): 29 passed;
open: routing``, the one open item being routing's top_layer under its tool: row. The frozen check passed 6 of 6
with base_layers, and the goals 9 of 9:

.. code-block:: text

   cells_added     0 (at most 0)      cells_moved     0 (at most 0)
   cells_removed   0 (at most 0)      cells_resized   0 (at most 0)
   nets_rerouted  64 (at most 94)

equiv, rtl, the bench on the RTL, synthesis and final netlist (gatesim 24 of 24), slack, electrical (37 of 37), IR,
DRC and LVS passed. The five shift IR runs passed (whole load 0.391%, worst group 0 at 0.821%, each group 95.8% to
99.6% of its window's scan flop power), and the own scripts passed: scan flush and capture over 6584 flops (96 spare
flops, three of them on chain 12), the reset X check, the layout check (every scan flop but the free spares on a
chain) and its probe, and the pin list check and its probe. ``record`` replaced C1's row of r27 in
``runs/signoff.csv``.

Worst paths through the edit's spares, on the edit's own extraction (``flow/metal_report.tcl``'s set-up, func
mode), setup at the slow corner and hold at the fast corner:

.. code-block:: text

   max_delay/setup group apb_pclk
   Endpoint                                   Required  Actual   Slack
   u_core.u_regs.irq_reg/D (sg13g2_sdfrbpq_1)    41.23   25.22   16.00 (MET)
   spare_6_7_flop0/D (sg13g2_sdfrbpq_1)          41.22   23.83   17.39 (MET)
   spare_5_7_flop1/D (sg13g2_sdfrbpq_1)          41.35   23.40   17.95 (MET)

   apb_paddr[7] (in) -> u_pad_apb_paddr_7 -> address decode (_42106_ .. _42147_, IRQ_STATUS write strobe)
     22.94 ^ spare_6_7_nor0/Y      irq_clear[2]
     23.07 v spare_6_7_nor1/Y      irq_clear_n[2]
     23.27 ^ spare_6_7_aoi0/Y      irq_status_next_n[2]
     23.82 v spare_6_7_nand0/Y     irq_status_next[2]
     24.57 ^ spare_5_7_aoi0/Y      irq_next_n
     25.22 v spare_6_7_nand1/Y     irq_next -> u_core.u_regs.irq_reg/D

   min_delay/hold group apb_pclk
   spare_6_7_flop0/SCD (sg13g2_sdfrbpq_1)              1.15    1.34    0.19 (MET)
   u_core.u_regs.column_step[8]_reg/SCD                1.15    1.40    0.25 (MET)
   spare_5_7_flop1/SCD (sg13g2_sdfrbpq_1)              1.15    1.40    0.26 (MET)

The worst hold path through the change is the new chain segment from ``spare_6_7_flop1`` to ``spare_6_7_flop0``,
two flops of one island on one leaf. The functional paths of the new bits have 16 ns or more of setup slack in the
40 ns ``apb_pclk`` period.
