r04: the checks on bad inputs
=============================

Both of our checks were run once on inputs spoiled on purpose, to see each fail. The database was a copy of the r03
placement in which ``u_sw_ram1`` was moved into the notch at (2000, 500) um, ``u_lb_bank5`` was moved to x = 1105.57
um against ``u_lb_bank4``, both were left PLACED instead of FIRM, and one ``sg13g2_nand2_1`` lost its VDD pin. The
SDC was ``constraints/func.sdc`` without the two output delays of the APB outputs, and with one input delay on a
port that does not exist.

``flow/check_flow.tcl`` failed with 18 problems and exit code 1::

    FAIL sdc: [WARNING STA-0366] port 'no_such_port' not found.
    FAIL unconstrained endpoints: apb_prdata[0]
    ...
    FAIL check_placement: DPL-0033
    FAIL macro u_core.u_lb_bank5.u_macro is PLACED, not fixed
    FAIL supply pin _26985_/VDD is not on a POWER net
    FAIL check_power_grid VDD: PSM-0069
    FLOW CHECK FAIL: 18 problems in build/flow/bad/spoiled.odb with build/flow/bad/func_spoiled.sdc

``flow/check_floorplan.tcl`` failed on the same database with 3 problems::

    FAIL  no cell or macro in the notch u_core.u_sw_ram1.u_macro
    FAIL  banks 1 and 5 face each other across 97.8 um
    FAIL  u_core.u_sw_ram1.u_macro faces up in the south-west
    FLOORPLAN CHECK FAIL: 3 problems in build/flow/bad/spoiled.odb

With a good database and the settings changed to ``SIGNAL_LAYERS=Metal2-TopMetal1`` and
``TOP_SUPPLY_LAYER=TopMetal1`` it failed with 2::

    FAIL  signals route on Metal2-TopMetal1, the limits' top layer is Metal5
    FAIL  the grid reaches TopMetal2, the limits' top supply layer

and with ``irq`` moved to the north edge's list and the scan enable registers taken off ``SCAN_EXCLUDE``, with 2::

    FAIL  every pad is on its planned edge {u_pad_irq south}
    FAIL  every flop outside the TAP and the phase counter is a scan flop u_core.u_dft.shift_enable0_reg ...

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Spoiled input
   * - Flow check
     - PASS
     - FAIL, 18 problems
   * - Floorplan check, database
     - PASS
     - FAIL, 3 problems
   * - Floorplan check, layer settings
     - PASS
     - FAIL, 2 problems
   * - Floorplan check, pad and scan settings
     - PASS
     - FAIL, 2 problems

Not planted: a utilization miss. The stand-in top of r01 failed that bound on its own (46.2%). The overlap test
between macros did not fire here, because the moved bank only touched its neighbour, and ``check_placement`` caught
it instead.
