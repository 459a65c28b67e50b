r30: make signoff of the four revisions in one run
==================================================

``make signoff THREADS=16 SIGNOFF_FLAGS=--record`` in a clean clone of commit cf516cf, with a build folder of hard
links to the working build (A's, B's, C's and C1's stage folders, with C's and C1's hand-off views left out).
Every stage of A, B, C and C1 was up to date by content, C1's being the corrected edit of r29. The sign-offs ran
two at a time at 8 threads each, A with B and then C with C1, each followed by its five shift IR runs and the own
scripts. Nothing else heavy ran beside it. The run took 2 h 10 min (129 min 57 s) and make exited without an error.

Before the run, 66 GB of old build folders were removed from the machine: a CI trial of commit 3f83bf2 had failed
after 119 s because ABC and make found no space left on the disk (``mkdtemp failed ... No space left on device``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Open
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
     - OPEN
     - 29
     - the same

The frozen checks passed: B 5 of 5, C 9 of 9 with ``spare_*`` excepted in netlist, logic and clock tree, and C1 6 of
6 with base_layers. The goals:

.. code-block:: text

   B    cells_added 43 (at most 45)     nets_rerouted 133 (at most 150)   moved, removed, resized 0
   C    cells_added 912 (912 to 912)    nets_rerouted 549 (at most 600)   moved, removed, resized 0
   C1   cells_added 0 (at most 0)       nets_rerouted  64 (at most 94)    moved, removed, resized 0

Each configuration's mutants check caught 29 of 30 and 19 of 20 in control (26 of 30 by the design's own bench
alone), with survivors 0 and 111, and coverage gave 98.7% of lines and 97.6% of branches on A, B and C and 99.0% and
97.8% on C1.

The own scripts passed on all four final databases: scan flush and capture (C: 96 spare flops on no chain, C1: three
of them on chain 12), the reset X check, the layout check and its probe, the pin list check and its probe, and the
hold-buffer and utilization figures (A and B 1.29% and 54.4%, C and C1 1.27% and 54.8%). The IR table passed for
each revision's five shift loads (worst group 0 at 0.896% on A and 0.821% on B, C and C1).

Every timing, power and layout figure equals r27's for A, B and C and r29's for C1:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - C1
   * - Worst setup slack, ns
     - +0.175
     - +0.175
     - +0.173
     - +0.173
   * - Worst hold slack, ns
     - +0.056
     - +0.056
     - +0.055
     - +0.055
   * - Functional power, mW
     - 85.465
     - 85.512
     - 85.515
     - 85.522
   * - Signal wire length, m
     - 3.826
     - 3.833
     - 3.843
     - 3.850

``record`` wrote the four rows of ``runs/signoff.csv`` again with unchanged values. ``make results``,
``mirror-results``, ``spare-results`` and ``metal-results`` wrote the four results notes from this run; only their
run and commit changed. Not run here: the release runs (C1's is r31), the hand-off views and CI.
