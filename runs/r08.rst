r08: CI from a clean copy
=========================

We ran ``bash .ci/run`` in a copy of the work tree outside the repository (no ``build/``, no ``.git``), with an
empty HOME, ``CI=true``, no standard input and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment. The
copy took the RTL of r05, and its design.json listed the four RTL files that the repository's did not yet list. The
script runs ``make ci`` with 8 threads.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Time
   * - ``signoff run --only lock,design,bench``
     - FAIL, bench 15 of 18 (registers and both resets runs), lock N/A outside the checkout
     - about 1 min
   * - ``python3 model/test_model.py``
     - FAIL, 1 failure and 18 errors in the model of that hour
     - 24 s
   * - flow to detailed placement
     - synth 27 s, floorplan 3 s, pdn 13 s, scan 2 s, place 129 s
     - 2 min 54 s
   * - ``check-flow``
     - PASS
     -
   * - ``signoff run --early``
     - PARTIAL, constrained, sdc and exceptions passed
     - about 1 min
   * - ``check-floorplan``
     - PASS
     -

The whole run took 5 min 19 s and ended ``CI FAIL after 319 s``, for the bench and the model, which are not the
flow's. Every part ran although earlier parts had failed. Placement took 110 to 154 s with 8 threads and 118 to
168 s with 4 on this machine, which other work shared, so the thread count gains little there.
