r23: make signoff of both revisions from a clean checkout
========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit ae9d312, with an empty ``HOME`` and
the environment cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``. Its build folder held a copy
of r20's build of revision A. Every one of A's stages from synthesis to the GDS was up to date by the content of
its inputs (r20 built them from an empty folder at the same inputs and thread count), so none ran again. B's
stages ran from its synthesis: 45 s, the edit 594 s, repair 620 s, final 9 s and GDS 376 s. The two sign-offs
then ran side by side at four threads each, each followed by its shift IR runs and own scripts.
``make signoff`` took 1 h 50 min and exited 0. B's release run (r24) started on this build once B's sign-off had
recorded its figures, and ran beside r23's IR runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN overfall (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN overfall-mirror (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The one open item of each is routing's ``top_layer`` under its ``tool:`` row (80 bond-pad terminals on TopMetal2).
``record`` wrote the figures of both configurations to ``runs/signoff.csv`` (B's for the first time) and compared
none. A's figures are r20's. B's frozen check passed on every kept key:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 644 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: cells_added=43 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=133

Revision B
----------

The ECO's records list 32 cells of the edit, an antenna diode, eleven repair buffers and another diode. Three new
flops took a leaf beside their sibling's full one (``mirror_reg`` on leaf 133 for 21, ``queue_tile[0..3][46]`` on 216
and 201). Repair found one slew and nine fanout violations on the nets that the new cells load, and no setup or
hold violation. On the edit's extraction the worst path through a new cell had +0.34 ns of setup
(``tile[46]_reg/D``) and +0.18 ns of hold. The netlist check on B's final netlist compared 75 registers with the
patched synthesis and passed, and on the edit it failed the plan review's faulty edit on 17 registers.

Worst paths of B, from the sign-off report. A's worst paths are the same, with the slacks in the table below.

.. code-block:: text

   setup/func/slow_1p08V_125C   +0.17492 ns  u_core.u_seq.settings[163]_reg/Q to u_core.u_rotate.u_colshear.u_pairs.stage5_distance[17]_reg/D
   hold/func/fast_1p32V_m40C    +0.055759 ns u_core.u_rotate.u_colshear.read_row[3]_reg/Q to u_core.u_rotate.u_colshear.u_space.snap_row[3]_reg/D
   setup/shift/slow_1p08V_125C  +0.54092 ns  u_core.u_seq.settings[163]_reg/Q to u_core.u_rotate.u_colshear.u_pairs.stage5_distance[17]_reg/D
   hold/shift/fast_1p32V_m40C   +0.076913 ns u_core.u_regs.row2_step[15]_reg/Q to u_core.u_seq.pending_settings[34]_reg/D
   slew/func/typ_1p20V_25C      115 ps (at most 150), u_core.u_link_rx.link_ready_reg/CLK; 0 of 6803 pins over
   drop/VSS                     1.0628 % (at most 1.6), 12.8 mV, 85.51 mW on the workload

.. list-table::
   :header-rows: 1

   * - Figure
     - A (r23)
     - B (r23)
   * - Setup, func slow / typical / fast (ns)
     - +0.175 / +2.014 / +2.450
     - +0.175 / +2.011 / +2.450
   * - Hold, func slow / typical / fast (ns)
     - +0.171 / +0.142 / +0.056
     - +0.176 / +0.142 / +0.056
   * - Setup and hold, shift (ns)
     - +0.541; +0.209 / +0.130 / +0.077
     - +0.541; +0.209 / +0.129 / +0.077
   * - Cells after synthesis, sign-off's count without buffers and ties
     - 39,987
     - 39,907
   * - Cell area (um2)
     - 888,310
     - 889,085
   * - Workload power (mW), IR drop
     - 85.47, 1.06%
     - 85.51, 1.06%
   * - Mutants, by all benches
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.7%, 97.6%
     - 98.7%, 97.6%

Shift IR and own scripts
------------------------

.. code-block:: text

   load                              power mW  without pads mW  drop %  drop mV  net  ir    own group %
   overfall_shift ir_shift           55.57     31.22            0.390   4.68     VSS  pass
   overfall_shift_group0 ir_group0   44.08     31.63            0.896   10.75    VDD  pass  98.6
   overfall-mirror mirror_ir_shift   55.62     31.30            0.391   4.69     VSS  pass
   overfall-mirror mirror_ir_group0  36.96     30.69            0.821   9.85     VDD  pass  98.6
   overfall-mirror mirror_ir_group1  46.31     27.69            0.269   3.23     VDD  pass  95.8
   overfall-mirror mirror_ir_group2  35.57     29.32            0.652   7.83     VSS  pass  97.6
   overfall-mirror mirror_ir_group3  84.33     28.61            0.429   5.15     VDD  pass  99.6

   SCAN SIM PASS: 16 chains of build/mirror/scan_chains.txt flushed and captured on build/mirror/final/overfall.v in 240 s
   XCHECK PASS: no control output unknown after reset on build/mirror/final/overfall.v (21 flop and latch outputs delayed), 12 s
   LAYOUT CHECK PASS: build/mirror/final/overfall.odb
   LAYOUT PROBE PASS: the check failed the bad database on each fault
   PIN LIST PASS
   PIN LIST PROBE PASS: the checker failed the copy of doc/pin_list.txt on the swapped pads and on the changed delay

A's scripts gave the same lines on ``build/flow`` (scan simulation 173 s, X check 8 s), and A's shift IR runs
equal r20's. B's layout check found 6,581 scan flops in chains of 411 to 415 (0.97%), hold buffers 1.29% of the cell
area (703 cells) and 54.4% utilization.

In this run the IR table of ``make ir-shift`` named B's five runs by their configuration, ``overfall-mirror``, and so
could not tell B's group runs apart: its group-share column stayed empty for B, and the check that each group's
window holds that group's edge did not run, without failing. ``flow/ir_table.py`` and ``flow/results.py`` now tell a
load by its output folder and fail on a folder that names neither. The table above is that fixed script run again
on r23's reports (the signoff runs were not repeated), and it fails, as it must, on B's group 0 run given the folder
name of group 1 (1.1% of the scan flops' power in group 1). ``doc/results.rst`` and ``doc/mirror/results.rst`` were
generated from r23 with the fixed scripts.

The routed layout of B is ``runs/r23_mirror_route.png``, and ``runs/r23_mirror_cells.png`` shows the transposer's new
cells in red (the issue mux, the six XORs, four queue flops with their load logic and repair buffers), in the window
from (1000, 680) to (1200, 880) um beside transposer RAM 0. The sequencer's and the TAP's new cells lie outside it.
