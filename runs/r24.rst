r24: revision B's release run
=============================

``signoff run signoff/overfall_mirror.toml --release -j 6 --out build/signoff/mirror_release`` in r23's checkout of
commit ae9d312, with ``runs/signoff.csv`` as r23's B sign-off had recorded it (committed after), on r23's build. It
took 35 min, beside r23's IR runs.

A release takes no row of the pending list, so the routing check's ``top_layer`` item, open under its ``tool:`` row
in r23, fails here. Every other check passed, ``record`` among them, which compared B's 19 figures with the rows that
r23 wrote. The command printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 225 s
   PASS  bench        19 of 19 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  electrical   37 of 37 items passed, 428 s
   PASS  slack        78 of 78 items passed, 434 s
   FAIL  routing      5 of 6 items passed, 705 s
           fail top_layer: 80 nets above Metal5: apb_paddr[0] on TopMetal2 at 1381.000 3025.000 um, ... and 75 more [open: tool: ...]
   PASS  ir           2 of 2 items passed, 921 s
   PASS  gatesim      24 of 24 items passed, 1619 s
   PASS  mutants      2 of 2 items passed, 1897 s
   PASS  lvs          27 of 27 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 2078 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL overfall-mirror (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The extra bench did not count at the release. Its mutants check listed the five survivors of the main bench that A's
release run r21 listed (0, 10, 18, 20 and 111, now in the patched copy) and passed at 26 of 30 and 19 of 20.
Coverage passed by the main bench alone.
