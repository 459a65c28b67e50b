r28: C1's release run
=====================

``signoff run signoff/overfall_metal.toml --release -j 8`` on the working build of C1 at commit 395227d, the same
database that r27 judged. It took 31 minutes and printed ``SIGNOFF FAIL``.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 743 s
           fail top_layer: 80 nets above Metal5: apb_paddr[0] on TopMetal2 at 1381.000 3025.000 um, ...
   FAIL  goals        8 of 9 items passed, 0 s
           fail cells_removed: 2 (at most 0)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for overfall-metal: run once with --record, and commit it
   SIGNOFF FAIL overfall-metal (not signed off): 28 passed; failed: routing, goals, record

A release takes no pending row, so routing's top_layer fails as on A (r21) and B (r24). The record check failed
because C1's first ``--record`` run (r27) had not yet been committed.

The goal on cells removed found a real fault of the edit. Its tie-net step took out the two tie nets of island 6_7
whose loads had all moved, which left ``spare_6_7_tielo0`` and ``spare_6_7_tielo3`` with no signal connection. The
netlist then holds them as ``sg13g2_tielo spare_6_7_tielo0 ();`` and the frozen check counts them as removed,
though its base_layers item (6 of 6 passed) finds them in place. Keeping the empty nets failed at detailed routing
(DRT-0222, a net of one pin), so the edit now moves one input of a free spare of the island onto such a net, which
keeps each tie cell loaded. r29 judges the corrected C1.
