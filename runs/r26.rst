r26: make signoff of four revisions side by side, stopped
=========================================================

``make signoff THREADS=16 SIGNOFF_FLAGS=--record`` in a clean clone of commit 84f4c94, with a build folder made of
hard links to the working build (A, B, C and C1). Every stage was up to date by content (28 stages and reports),
so the run went straight to the four sign-offs, each at 4 threads.

About 20 minutes in, the kernel's out-of-memory killer stopped B's sign-off (a Python process of the command at
10 GB resident), just after its crossings check. At that time a CI trial in another clone and the hand-off views of
C and C1 were also running on the 48 GB machine. B's IR group runs went on, and the run was stopped by hand after
38 minutes, since its B result could no longer be complete.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks passed when stopped
     - Open
   * - ``overfall`` (A)
     - 24, DRC included
     - routing's top_layer (tool: row)
   * - ``overfall-mirror`` (B)
     - 9, then killed
     - routing's top_layer (tool: row)
   * - ``overfall-spare`` (C)
     - 24, DRC included
     - routing's top_layer (tool: row)
   * - ``overfall-metal`` (C1)
     - 25, LVS included
     - routing's top_layer (tool: row)

No check failed in the 82 that completed. The fix is in the Makefile: ``make signoff`` now judges A with B and then
C with C1, each with half of THREADS, so that at most two sign-offs share the memory. r27 is that run. The figures of
r26 are not used elsewhere.
