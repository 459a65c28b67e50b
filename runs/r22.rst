r22: revision B's first ECO and sign-off
=======================================

``make mirror THREADS=8`` on the work tree of commit 8dc2434, with the build folder holding r20's build of revision
A (every stage of A up to date, so none ran again), then ``signoff run signoff/overfall_mirror.toml -j 12`` on the
result. The ECO ran in 24 min: synthesis of the patched copy 43 s, the edit with its checks and extraction 587 s,
repair 369 s, final 10 s and GDS 404 s. The sign-off took 38 min.

Before B, ``signoff/overfall_eco_trial.toml`` judged revision A's own ECO stage as a frozen change, from r20's
routed database to its final one, with every key kept (design review DR22). It took 80 s:

.. code-block:: text

   FAIL  frozen       5 of 9 items passed, 80 s
           fail netlist: 1164 changes ...  fail clock_tree: 13 changes ...  fail placement: 48 changes ...
           fail base_layers: 4798 changes: _33066_ (sg13g2_nor4_1 gone from 1272.96 1625.4 MX), ...
   figures: cells_added=497 cells_removed=0 cells_resized=47 cells_moved=48 nets_rerouted=1827

A's ECO takes out all 153,112 fillers and places them again, and the check counted none of them as added, removed
or moved. Fill shows only in ``base_layers``. B's configuration therefore leaves ``base_layers`` out and has no
exception for fillers, as r22 then confirmed (below).

The edit
--------

The names check passed with 6,787 registers in A and 6,793 in B: six new flops and nine pairs of merged registers
kept under the other name (design review DR25). The edit added 32 cells and rerouted 78 nets, and the netlist check
passed, with its probe failing as it must:

.. code-block:: text

   MIRROR CHECK PASS: 23 registers (33 added cells), 16384 random states, every D the same as in the synthesis of the patched RTL
   MIRROR CHECK FAIL: 17 of 38 registers differ      (the review's faulty edit on turn[1]'s loads)

The 33rd cell is an antenna diode that the edit's own antenna round put in. On the edit's extraction the worst setup
path through a new cell had +0.62 ns (``tile[46]_reg/D``, behind the copy of the nand3 that sits by the sequencer)
and the worst hold path +0.18 ns, and repair buffered one net for slew with two buffers. The flow's report of the
repaired database gave setup +0.175 ns and hold +0.052 ns, A's figures, with 889,014 um2 of cells.

Sign-off
--------

26 checks passed, among them bench (12 runs), gatesim (24 of 24 on the patched synthesis and the final netlist),
equiv, rtl, coverage, mutants (the survivors 0 and 111 of A), slack (78 of 78), clocks, crossings, IR (1.06%,
85.5 mW), DRC and LVS. The own scripts passed on B's final database: scan flush and capture of 16 chains of 411 to
415 flops, the reset X check, the layout check and its probe, and the pin list check. Five checks failed:

.. code-block:: text

   FAIL  electrical   25 of 37 items passed, 242 s
           fail fanout/func/slow_1p08V_125C: 11 pins over; worst clkbuf_leaf_218_u_core.u_comp.clock_regs/X 10 (at most 8), place13105/X 10 (at most 8)
           fail fanout/shift/slow_1p08V_125C: 13 pins over; worst fanout17814/X 11 (at most 8), ...
   FAIL  frozen       5 of 6 items passed, 283 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  routing      5 of 6 items passed, 845 s
           fail top_layer: 80 nets above Metal5: apb_paddr[0] on TopMetal2 at 1381.000 3025.000 um, ... and 75 more
   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 117 (at most 94)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for overfall-mirror: run once with --record, and commit it
   figures: cells_added=34 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=117

Causes and fixes:

- Fanout. A is built to the kit's fanout limit of 8, and each new flop took its sibling's clock leaf, reset and scan
  enable, so four leaves, two scan enable trees, the reset buffers and four load enables went to 9 to 11 loads. The
  edit now puts a new flop on its sibling's leaf only where the leaf has room, and otherwise on the leaf with the
  most room under the same parent buffer (same domain, group and depth). Repair may now buffer the nets that the new
  cells load as well as those that they drive.
- The filler exception matched nothing, since fill is not counted outside ``base_layers``, and was taken out.
- The ``tool:`` row of A's routing item did not cover the configuration ``overfall-mirror``, so B has its own row.
- The check counts 117 rerouted nets where the scripts' records list 81 (78 of the edit and 3 of repair). The other
  36 are neighbours that the detailed router moved while it cleared the new routes. The goals were set again from
  the edit list with allowances for repair and for the router.
- The record row of ``overfall-mirror`` is written by the closing run with ``--record``.

The fixed ECO is r22b.
