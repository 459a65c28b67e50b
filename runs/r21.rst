r21: the release run on r20's build
===================================

``signoff run signoff/overfall.toml --release -j 6 --out build/signoff/release`` in a checkout of commit e069ba3
inside the project's workspace, with its build folder the build of r20. e069ba3 differs from f1d1699, r20's
commit, in the extra bench, the verification notes and the reason text of the pending row, and in no input of any
flow stage: ``make pin-list`` in the same checkout found every stage up to date.

A release takes no row of the pending list, so the routing check's ``top_layer`` item, open under its ``tool:`` row
in r20, fails here. Every other check passed, ``lock`` among them, which r20's clone outside the workspace could not
compare. The command printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  routing      5 of 6 items passed, 623 s
           fail top_layer: 80 nets above Metal5: apb_paddr[0] on TopMetal2 at 1381.000 3025.000 um, ... and 75 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 2290 s
   PASS  lvs          27 of 27 items passed, 2383 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.17492 hold_slack_ns=0.055759 ... power_mw=85.465 ...
   SIGNOFF FAIL overfall (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The extra bench did not count at the release. Its mutants check listed the five survivors of the main bench (0,
10, 18, 20 and 111) and passed at 26 of 30 and 19 of 20, and coverage passed at 98.7% of lines and 97.6% of
branches by the main bench. ``make ci`` on commit 82080b6, which counts the extra bench, lists only 0 and 111.

Every figure equals r20's but two that moved in the last digit: shift and capture hold at the typical corner
(0.1295 ns, written 0.129 from r20 and 0.130 here) and the workload's power (85.47 and 85.46 mW). Both runs read
the same files, at 8 and at 6 threads. ``doc/results.rst`` was generated from this run's report with r20's shift IR
runs and own scripts (``make results RESULTS_SIGNOFF=...`` with this run's folder as ``full``).

A clean clone of the release commit, with its build folder linked to r20's build and the flow's stage rule
replaced by one that only compares the hash of each stage's inputs with the stamp, reported every stage from
synthesis to the GDS up to date. ``make signoff`` from a clean checkout of the release commit therefore runs every
stage on the inputs of r20, which gave r19's stage figures again at the same thread count. That ``make signoff``
itself was not run.
