r31: C1's release run on r30's build
====================================

``signoff run signoff/overfall_metal.toml --release --out build/signoff/metal_release`` in r30's clean clone of
commit cf516cf, on the build that r30 had just judged, with nothing else heavy on the machine. It took 27 minutes
and printed ``SIGNOFF FAIL`` with 30 checks passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 595 s
   FAIL  routing      5 of 6 items passed, 603 s
           fail top_layer: 80 nets above Metal5: apb_paddr[0] on TopMetal2 at 1381.000 3025.000 um, ...
   PASS  mutants      2 of 2 items passed, 686 s
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  lvs          27 of 27 items passed, 1597 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL overfall-metal (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

A release takes no pending row, so routing's top_layer fails on the 80 bond-pad terminals as on A (r21) and B
(r24). Every other check passed, the goals (no cell added, removed, moved or resized, 64 nets rerouted) and the
record against ``runs/signoff.csv`` included. Against r28, the goal on removed cells and the record check now pass.

At a release the mutants check counts the design's own bench alone: 26 of 30 (86.7%, at least 85) with survivors 0,
10, 18 and 20, and 19 of 20 in control with survivor 111. Survivors 10, 18 and 20 are caught by the extra bench
(the scan shift in the middle of a march) in the full runs.
