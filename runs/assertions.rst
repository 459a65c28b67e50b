Assertion runs of the chip bench
================================

The sign-off bench check builds the bench without ``--assert``, so the RTL's concurrent assertions (the quiet cycles
around ``BIST_EN`` in ``ovf_mbist`` and the seven-cycle read bound in ``ovf_colshear``) are not evaluated there.
``tests/run_assertions.sh`` builds the same bench and RTL with Verilator ``--assert`` and the kit's cell, pad and
SRAM models, and runs ``workload``, ``workload_negative``, ``backpressure``, ``mbist`` and ``resets +seed=1``. It is
part of ``make ci``.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - Commit 597c9ac
     - 5 passed, 0 failed, about 2.5 minutes with 4 threads
   * - The same, with the column shear's credits raised by four
     - ``backpressure`` and ``resets +seed=1`` stop on the read-latency assertion (ovf_colshear.sv:656), 3 passed,
       2 failed

The ``BIST_EN`` assertion was seen to fail on a bad input in the test unit bench only (``tests/unit/run_test.sh``),
not through this script.
