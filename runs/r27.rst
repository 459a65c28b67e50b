r27: make signoff of four revisions, two at a time
==================================================

``make signoff THREADS=16 SIGNOFF_FLAGS=--record`` in a clean clone of commit 395227d, with a build folder of hard
links to the working build. Every stage of A, B, C and C1 was up to date by content. The sign-offs ran two at a
time at 8 threads each, A with B from 20:37 and C with C1 from about 21:40, each followed by its five shift IR runs
and the own scripts. The run used at most 39 GB of the machine's 48 (with the first try of r28 beside it, which was
stopped to leave room).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Open or failed
   * - ``overfall`` (A)
     - OPEN
     - 28
     - routing's top_layer under its tool: row
   * - ``overfall-mirror`` (B)
     - OPEN
     - 29
     - the same
   * - ``overfall-spare`` (C)
     - OPEN
     - 29
     - the same
   * - ``overfall-metal`` (C1)
     - FAIL
     - 28
     - goals: ``cells_removed 2 (at most 0)``; routing's top_layer open under its tool: row

C's frozen check passed 9 of 9 with ``spare_*`` excepted in netlist, logic and clock tree, and its goals 10 of 10:

.. code-block:: text

   cells_added/min   912 (at least 912)      cells_moved     0 (at most 0)
   cells_added/max   912 (at most 912)       cells_removed   0 (at most 0)
   nets_rerouted     549 (at most 600)       cells_resized   0 (at most 0)

C1's frozen check passed 6 of 6 (base_layers included), and its goals counted 0 cells added, moved and resized and
64 nets rerouted (at most 94), but two cells removed. r28 found the cause: the edit had left two tie cells of island
6_7 with no connection. The edit was corrected (b8d5d5d) and r29 judged the new C1.

The own scripts passed on A, B and C (scan flush and capture, reset X check, layout check and probe, pin list check
and probe), and the IR table passed for each revision's five shift loads. A's and B's results equal r23's, and
``doc/results.rst`` and ``doc/mirror/results.rst`` were written again from r27. ``record`` wrote C's and C1's
figures to ``runs/signoff.csv`` for the first time (C1's row was replaced by r29's).

C's worst setup and hold slack are +0.173 ns and +0.055 ns, against B's +0.175 ns and +0.056 ns.
