r03: early sign-off and the flow check
======================================

The second run took the RTL an hour into the work: 32,939 cells, 5,750 flops and 526,139 um2 after synthesis. The
core was then set by the east pads rather than the cells (2,279 um against 2,275 um), so the die came to 3,040 um.
The placed design measured 53.3%, and the core missed by 4.1 ns (TNS -326 ns), again from settings into row shear 1
and the column pass clearance.

``signoff run --early`` on the placed database passed everything that it runs::

    PASS  lock         2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
            note: timed by set_max_delay alone, with no port budget: apb_presetn, jtag_trst_n, rst_n
    PASS  sdc          46 of 46 items passed

Our own flow check had failed the same database on every warning of ``check_setup``::

    FAIL check_setup: There are 3 input ports missing set_input_delay.
    FAIL check_setup: There is 1 output port missing set_output_delay.
    FAIL check_setup: There are 2 unclocked register/latch pins.
    FAIL check_setup: There are 3 unconstrained endpoints.

The resets are bounded by ``set_max_delay``, ``lo_clk`` is a forwarded clock, and the phase counter is clocked by
``test_clk``, which func holds low. The check now fails on an unconstrained endpoint or an unclocked register unless
its register's clock is constant by case analysis or the port carries a generated clock, on loops and generated
clock faults, and on any warning while the SDC is read, and it prints the rest as notes. r04 shows it failing.

.. list-table::
   :header-rows: 1

   * - Flow check
     - Before
     - After
   * - This database
     - FAIL, 4 problems
     - PASS, 9 notes
