r16: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit 3467d19 with an empty build folder and 8 threads: every stage from
synthesis to the GDS, the full ``signoff run signoff/overfall.toml``, the shift IR runs and the project's own
scripts. The RTL is the frozen RTL of 566f6f5. The shift IR runs and the own scripts were also started by hand on
the same build at 4 threads once the GDS was written, so that their figures came before the end of the full run.
``make signoff``'s own runs of the same two targets gave the same table and verdicts. It ended in 2 h 23 min
with a failure status, which came from the sign-off command's verdict alone.

Stage times: placement 209 s, CTS 228 s, global route with two repair rounds 361 s, detailed route with its antenna
rounds 3,061 s, GDS 394 s. Detailed routing ended at 0 router violations and one antenna net.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r13 (flow of b84b11d)
     - r16 (flow of 3467d19)
   * - Setup, func, slow
     - -4.74 ns, 327 endpoints
     - -2.09 ns (lo_ready's boundary sample), clk_core -1.00 ns, 268 endpoints
   * - Hold, func
     - -0.04 ns at slow
     - -0.10 ns slow, -0.07 typical, -0.06 fast, 3 to 4 endpoints
   * - Setup, shift and capture, slow
     - -4.37 ns
     - -4.07 ns (APB inputs against test_clk)
   * - Hold, shift and capture
     - -0.68 ns slow, -0.30 typical, -0.07 fast
     - -0.54 ns slow, -0.26 typical, -0.10 fast (APB inputs)
   * - IR, functional workload
     - 1.76% on VDD
     - 1.05% on VDD, 0.79% on VSS
   * - IR, shift, whole and worst group
     - 0.54% and 1.48%
     - 0.44% and 1.00% (group 0)
   * - Power-grid short, LVS
     - one TopMetal2 short, LVS short
     - no short, LVS clean
   * - DRC
     - 2 TM1.b, 2 M4Fil.h
     - 5 TM2.b at the pad bars' pad ends
   * - Antenna
     - pass
     - 1 net, ratio 206 against 200
   * - Clock slew at typical
     - 166.8 ps
     - 330 ps (jtag_tck tree, 27 pins)
   * - Port skew
     - jtag_tck 2.05 ns, scan_g3 1.29 ns
     - both pass; li_clk 0.68 ns against 0.5
   * - Utilization (own script)
     - 55.3%
     - 53.1%

Lock, design, size, structure, equiv, crossings, placement, bench, gatesim, rtl, coverage, mutants, parasitics,
corners, grid, macros, power (84.8 mW on the functional workload), sdc, constrained, exceptions, lvs and goals pass.
The run's verdict was SIGNOFF FAIL: besides the misses above, rows of ``signoff/pending`` that nothing failed under
any more (the r13 short, TM1.b, Metal4 density, VDD IR and port skew rows) failed as stale, and ``record`` failed
because the figures had moved from r13's. The pending list is renewed from this run. The scan simulation (16 chains flushed, a capture
in each group), the reset X check and the layout check (hold cells 1.42%, utilization 53.1%, chains, notch) pass.

Causes
------

The column gap took the loop's detours away, and the clk_core loop now misses by 1.00 ns instead of 4.74. The flow's
own estimate met setup at global route (+0.08 ns), so the rest lies between the flow's wire model and sign-off's
extraction. The worst path starts at a ``sdfrbpq_1`` loop register that drives 297 fF::

     2  297.4900    1.8706    1.5867    6.5137 ^ u_core.u_rotate.u_colshear.store_address[0][12]_reg/Q
     1  137.4653    2.4475    2.0192   10.3369 v _33113_/Y (sg13g2_nand4_1)

Every scan flop is on the don't-use list, so repair could not size the register up to ``sdfrbpq_2``. The next run
frees ``sdfrbpq_2`` for repair after scan insertion, and an ECO round on sign-off's parasitics follows.

In shift and capture, APB inputs that reach registers of several scan groups are timed against ``test_clk`` with
4 ns of input delay. The shift hold repair put up to five delay cells on each, and the same paths then miss setup by
4 ns. The specification times APB pins against their group's 25 MHz clock. Each APB register should be given one
group, so that every APB pin has one group's budget, and the shift SDC already does that for pins that reach one
group.

The worst slow-corner slews (4.0 ns) are on the EXTEST select, which the SDC holds constant, so repair left the net
alone. Commit 69de122 buffers it at placement.

Not done
--------

- No ECO round on the routed database.
- ``doc/scan_chains.txt`` is regenerated from this run's chains.
- ``runs/signoff.csv`` was renewed on this layout by ``signoff run ... --record --only`` with the checks that give
  its figures (bench, size, slack, exceptions, power, routing, goals, then placement and sdc, then constrained),
  since the full run was made without ``--record``.
