r20: make signoff from a clean checkout of f1d1699
==================================================

r19c passed every sign-off check but the ``tool:`` row, but its build was made in steps at three commits. r20 is
the closing run of the closure work: ``make signoff THREADS=8`` in a fresh clone of commit f1d1699, with an empty
build folder, run once from synthesis to the project's own scripts with no stop and no stage written by hand.

The run repeated r19 and r19c. Every stage summary up to the detailed route equals r19's, and the ECO stage ended
at r19c's figures, with the same cell area and the same count of hold cells. The final netlist differs from r19c's
only in the numbers of 28 nets that the ECO rounds created, and the final DEF in those names and in the order and
place of a few antenna cells, since r19c's first two rounds ran at a3f6e67.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup / hold (ns)
     - Notes
   * - Synthesis to placement
     - 5 min
     - -1.269 / -0.595 (placement)
     - 40,012 cells after synthesis, 44,970 placed, 51.6% utilization
   * - Scan chains, clock trees
     - 5.5 min
     - -0.341 / +0.055
     - 16 chains of 410 to 411 flops, 12 lockups
   * - Global route
     - 9 min
     - +0.053 / +0.100
     - 0 overflow, 592 hold cells (1.10% of cell area)
   * - Detailed route
     - 38.5 min
     - +0.053 / +0.100 (global route's view)
     - 0 violations
   * - ECO, three functional and two shift-hold rounds
     - 45 min
     - +0.175 / +0.052
     - rounds at -0.60, -0.02 and +0.17 ns on their own extraction, as in r19 and r19c; 888,310 um2, 703 hold cells
   * - GDS with seal ring and fill
     - 6 min
     -
     -
   * - Sign-off
     - 38 min
     - +0.175 / +0.056
     - ``SIGNOFF OPEN``, 28 passed
   * - Shift IR runs, own scripts
     - 26 min, 3 min
     -
     - shift IR 0.39% whole, 0.90% worst group (group 0, VDD); scan simulation, X check, layout check and probe pass

Sign-off
--------

.. code-block:: text

   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       50 of 50 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 80 nets above Metal5: apb_paddr[0] on TopMetal2 at 1381.000 3025.000 um, ... [open: tool: ...]
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  lvs          27 of 27 items passed, 2202 s
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN overfall (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The ``lock`` check was not applicable here, because the clone stood outside the project's workspace and the
command found no locked limits beside it. The release run (r21) compared them on the same build and passed.

Worst paths, from the sign-off report:

.. code-block:: text

   setup/func/slow_1p08V_125C   +0.17492 ns  u_core.u_seq.settings[163]_reg/Q to u_core.u_rotate.u_colshear.u_pairs.stage5_distance[17]_reg/D
   hold/func/fast_1p32V_m40C    +0.055759 ns u_core.u_rotate.u_colshear.read_row[3]_reg/Q to u_core.u_rotate.u_colshear.u_space.snap_row[3]_reg/D
   setup/shift/slow_1p08V_125C  +0.54092 ns  u_core.u_seq.settings[163]_reg/Q to u_core.u_rotate.u_colshear.u_pairs.stage5_distance[17]_reg/D
   hold/shift/fast_1p32V_m40C   +0.076984 ns u_core.u_regs.row2_step[15]_reg/Q to u_core.u_seq.pending_settings[34]_reg/D
   slew/func/typ_1p20V_25C      115 ps (at most 150), u_core.u_link_rx.link_ready_reg/CLK; 0 of 6797 pins over
   ir drop/VSS                  1.0626 % (at most 1.6), 12.8 mV, 85.46 mW on the workload

The mutants check listed the same five survivors as r19c (0, 10, 18, 20 and 111), since f1d1699 has no extra bench.
The extra bench came after it (commit d5db773) and does not change any stage's inputs. The routed layout is
``runs/r20_route.png``.

The run took 2 h 54 min and ``make signoff`` exited 0. The own scripts' lines:

.. code-block:: text

   SCAN SIM PASS: 16 chains of build/flow/scan_chains.txt flushed and captured on build/flow/final/overfall.v in 81 s
   XCHECK PASS: no control output unknown after reset on build/flow/final/overfall.v (21 flop and latch outputs delayed), 9 s
   pass  hold buffers take 1.29% of cell area, under 8.0% (703 cells, 11480 of 888310 um2)
   pass  utilization over the notched core is 54.4%, target 53 +- 2 (cells 888310 um2, macros 1557174 um2, core 4494352 um2)
   pass  signal wires lie on Metal1 to Metal5 (0 shapes above)
   pass  80 signal terminals, each above Metal5 only on its bond pad (0 elsewhere)
   LAYOUT CHECK PASS: build/flow/final/overfall.odb
   LAYOUT PROBE PASS: the check failed the bad database on each fault
