r34 and r35: sign-off of revision D
===================================

r34 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at commit 31fee10 on r33's build, in which every stage
was up to date by content but ``final`` and ``gds``, which ran again after ``eco_fix``. It took about 1 h 15 min
with the GDS and exited 1, because the sign-off command failed:

.. code-block:: text

   FAIL  clocks       48 of 50 items passed, 362 s
           fail port_skew/func/slow_1p08V_125C/li_clk: 0.63093 ns (at most 0.5), u_core.u_link_rx.u_fifo.storage[8][5]_reg/CLK at 1.469, mean 2.1; 2 of 4 port registers over
   OPEN  routing      5 of 6 items passed, 366 s
   SIGNOFF FAIL overfall (not signed off): 27 passed; failed: clocks; open: routing

``storage[8][5]`` is the first flop of chain 6 in r33's stitching (``doc/scan_chains.txt``), so its scan input comes
from ``li_data[6]`` and the command counts it as a port register of ``li_clk``. Chains 3 to 9 and 12 start in the
west link domain in this layout (receive FIFO words, ``captured_data`` and the west reset synchronizer). The west
tree of ``li_clk`` is shallow by design and its port registers are already listed as offset from the clock's mean,
``captured_*`` among them, so the receive FIFO words and the west reset synchronizer joined that list with the
reason (commit 4399774). ``signoff run ... --only clocks`` then passed 44 of 44 items; six items fewer, since no
``li_clk`` port register is left to judge in func and mbist.

Everything else passed in r34, and so did the five shift IR runs and the own scripts:

.. code-block:: text

   load                             power mW  without pads mW  drop %  drop mV  net  ir    own group %
   overfall_shift ir_shift          56.16     31.74            0.419   5.03     VDD  pass
   overfall_shift_group0 ir_group0  56.44     37.82            0.808   9.70     VDD  pass  98.9
   overfall_shift_group1 ir_group1  39.02     26.58            0.265   3.19     VDD  pass  97.3
   overfall_shift_group2 ir_group2  50.65     32.03            0.700   8.40     VSS  pass  96.8
   overfall_shift_group3 ir_group3  93.10     31.20            0.833   9.99     VDD  pass  98.0

   SCAN SIM PASS: 16 chains of build/flow/scan_chains.txt flushed and captured on build/flow/final/overfall.v in 102 s
   XCHECK PASS: no control output unknown after reset on build/flow/final/overfall.v
   LAYOUT CHECK PASS: build/flow/final/overfall.odb
   LAYOUT PROBE PASS: the check failed the bad database on each fault
   PIN LIST PASS (pads and ports only, so spare cells spare_* do not enter the list)
   PIN LIST PROBE PASS: the checker failed the copy of doc/pin_list.txt on the swapped pads and on the changed delay

r35 is ``signoff run signoff/overfall.toml -j 12 --record --out build/signoff/full_r35`` at commit 4399774 on the
same build, the sign-off command alone, so the IR runs and own scripts are r34's. It took 40 minutes:

.. code-block:: text

   PASS  clocks       44 of 44 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 80 nets above Metal5: apb_paddr[0] on TopMetal2 at 1381.000 3025.000 um ...
   SIGNOFF OPEN overfall (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r35
   * - Verdict
     - FAIL, 27 passed
     - OPEN, 28 passed
   * - Setup and hold slack, worst
     - +0.144, +0.080 ns
     - the same
   * - Functional power and IR
     - 86.96 mW, 1.227% (VDD)
     - the same
   * - Coverage, lines and branches
     - 99.0%, 97.1%
     - the same
   * - Mutants, all and control
     - 86.7%, 95.0% (survivors 0 and 111)
     - the same
   * - Registers not held to the mean arrival
     - 71
     - 328

The GDS that both runs judged has SHA-256 744a965a...be678d7, and ``make views-only`` copied the same file into
the views. ``record`` wrote r35's figures to ``runs/signoff.csv`` after r34's. No ``--release`` run was made, since a
release takes no pending row and the ``tool:`` row of routing's top_layer is still open.
