r18 and r18b: make signoff with the ECO stage
=============================================

r18 is ``make signoff`` on a fresh clone of commit 9c36b57 with an empty build folder and 8 threads: the flow of
r17 plus the clock leaf split, ``lo_ready``'s boundary sample checked at the next ``jtag_tck`` edge, and one ECO
round after detailed routing. It ended after 2 h 43 min with SIGNOFF FAIL and the project's own scripts passing.

r18b is the same build with the ECO changed. Its build folder was copied from r18's once r18 had routed, and
``make signoff`` ran in a clone of commit 0a9d3c4, where the stamps showed every stage up to the routed database
unchanged (their inputs are the same files), so it ran again from the ECO on: the ECO with the changed nets'
capacitance raised by 1.5 in its estimates (see r17), the final views, the GDS, the full sign-off, the shift IR runs
and the own scripts. A first try of r18b with two ECO rounds stopped in the second round's slew repair (``RSZ-0074``,
a global route that missed one pin of a repaired net), and commit 0a9d3c4 keeps one round. The README's figures
come from r18b.

Stage times (r18): placement 259 s, chains 99 s, CTS 315 s, global route 465 s, detailed route 2,913 s, ECO 991 s,
GDS 348 s. The ECO of r18b took 938 s and changed 268 instances.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - r18 (one ECO round)
     - r18b (ECO with raised estimates)
   * - Setup, func, slow
     - -2.09 ns, 268 endpoints, 119.7 ns in all
     - -0.53 ns, 47 endpoints, 10.1 ns
     - -0.16 ns, 10 endpoints, 0.72 ns
   * - Setup, shift and capture, slow
     - -4.07 ns
     - -0.10 ns (7 endpoints)
     - +0.41 ns
   * - Hold, worst over modes and corners
     - -0.54 ns (shift, slow)
     - +0.07 ns (func, fast)
     - +0.07 ns (func, fast)
   * - Clock slew at typical
     - 330 ps, 27 pins
     - 183.6 ps, 1 pin
     - 181.9 ps, 1 pin (``u_tap.state[3]``)
   * - ``li_clk`` port skew
     - 0.68 ns against 0.5
     - pass
     - pass
   * - Electrical, slow corner
     - 188 slew and 74 capacitance pins
     - 23 slew and 7 capacitance pins
     - 1 slew pin (RAM ``A_DIN``), ``jtag_tdo`` and 3 scan-test nets
   * - Antenna
     - 1 net
     - pass
     - pass
   * - DRC
     - 5 TM2.b
     - clean
     - clean
   * - LVS
     - clean
     - clean
     - clean
   * - IR, functional workload
     - 1.05%
     - 1.01%
     - 1.00%

Lock, design, size, structure, equiv, rtl, crossings, placement, macros, grid, parasitics, corners, bench, gatesim,
coverage, mutants, power (84.8 mW), ir, lvs, sdc, constrained, exceptions and goals pass in both. Both verdicts are
SIGNOFF FAIL: besides the misses, pending rows that nothing failed under any more (hold, shift setup, port skew,
antenna and TM2.b) failed as stale, and ``record`` failed because the figures had moved from r16's. The pending
list is renewed from r18b, and ``runs/signoff.csv`` from r18b's layout by ``signoff run ... --record`` with the
checks that give its figures.

The own scripts passed on r18: the scan simulation flushed all 16 chains and captured in each group (303 to 404
flops changed per group, none wrong), the reset X check, the layout check (hold cells 1.17% of cell area,
utilization 54.0%, chains of 410 to 411 flops). They passed again on r18b (hold cells 1.17%, utilization 54.1%).
The shift IR runs gave 0.83% in the worst group (group 0) in r18, and 0.36% for the whole shift load and 0.85% in
group 0 in r18b.

Causes
------

The ECO is what moved setup: r18's round repaired on the routed wires' own extraction, and its result read within
0.05 ns of sign-off (-0.48 ns in the flow's report, -0.53 ns at sign-off). Its own estimate of the nets it changed
was still short, as r17 showed, so r18b raises the estimate's capacitance and met -0.13 ns in the flow's report and
-0.16 ns at sign-off. The remaining paths are a settings register fanned out to row shear 1's segment bands and the
column pass's ``ready_held``.

The APB registers in one scan group took the APB pins off the 10 ns ``test_clk`` budget, which cleared shift setup
and hold. The multicycle on ``lo_ready``'s boundary sample cleared the r16 worst path. The leaf split took the clock
slew from 27 pins to one, which lies on one of the nine leaves that three rounds left over 0.18 ns.

Not done
--------

- No second ECO round. A round on the first one's extraction needs the RSZ-0074 stop understood first.
- The global route stage still repairs on the unscaled estimate.
- The scan-test nets over their capacitance limit switch only in shift and capture, and the ECO times func alone.
- r18b's bench is that of commit 0a9d3c4. The overwrite case added after it was run on the RTL only (bench,
  mutants and coverage), not on the netlists.
