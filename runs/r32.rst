r32: the strengthened bench after release 1.2
=============================================

The second mutant draw on C1's copy (``--seed 2``) had missed both bars with 14 survivors, all in logic that C1
shares with A and B. New checks inside the main bench's twelve runs (``tests/overfall_tb.sv``, described in the
verification plan under "Bench runs" and "Revision C1 bench") catch six of them. The design, the model, the cases
and the patches in ``eco/`` are unchanged; both bench patches still apply with offsets only.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - ``--seed 2`` on C1, all modules
     - 23 of 30
     - 28 of 30
     - 26
   * - ``--seed 2`` on C1, control
     - 13 of 20
     - 14 of 20
     - 14

The checks below ran on the working tree with the new bench, each with its own ``--out`` folder, the gate-level
ones on r30's netlists (commit cf516cf's build, unchanged since):

.. list-table::
   :header-rows: 1

   * - Command
     - Printed
   * - ``signoff run signoff/overfall.toml --only lock,design,bench,coverage``
     - PASS bench 19 of 19; coverage 98.7% of lines, 97.6% of branches
   * - ``signoff run signoff/overfall.toml --only mutants``
     - PASS, 29 of 30 and 19 of 20 (own bench alone 26 of 30), survivors 0 and 111
   * - ``signoff run signoff/overfall_mirror.toml --only lock,design,bench`` and the same for ``overfall_metal``
     - PASS bench 19 of 19 on each
   * - ``signoff run signoff/overfall_metal.toml --only mutants --seed 2``
     - PASS, 28 of 30 (survivors 7 and 21) and 14 of 20 (survivors 92, 95, 99, 103, 108 and 112)
   * - ``signoff run CONFIG --only gatesim`` for ``overfall``, ``overfall_mirror``, ``overfall_spare`` and
       ``overfall_metal``
     - PASS gatesim 24 of 24 on each (551, 470, 481 and 577 s)
   * - ``signoff run signoff/overfall_shift_group0.toml --only power,ir``
     - PASS, 44.08 mW, as in r30 (the zero fill of ``shift_power`` starts after the power windows)
   * - ``signoff run signoff/overfall_mirror.toml --only coverage,mutants`` and the same for ``overfall_metal``
     - PASS on each: 29 of 30 and 19 of 20 (own bench alone 26 of 30); coverage 98.7% and 97.6% on B, 99.0% and
       97.8% on C1
   * - ``make fault-dr31``
     - FAIL dr31 as before (control run passes); its bench patch was written again for the new bench

The bench's twelve runs take 20.9 s of simulation on A, 14.3 s on B and 15.6 s on C1 (limit 40 s). The ``overwrite``
run on a final netlist takes about 209 s, against 184 s before.

Not run with the new bench: the full sign-off of any revision, the release runs, the other three shift IR groups
and the whole shift load. r30's and r31's verdicts stand for the bench as it was at cf516cf.
