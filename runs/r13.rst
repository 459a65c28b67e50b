r13: first full sign-off of the current RTL
===========================================

This run took the RTL of commit 566f6f5 with the flow of commit b84b11d from synthesis to GDS (8 threads, build
folder of its own) and ran ``signoff run signoff/overfall.toml --record`` on it, then ``make ir-shift`` and
``make signoff-scripts``. It is the first layout with the test-mode tree alignment, the link clock roots, repair at
global route, antenna rounds after detailed route and the own Activ, poly and metal fill.

Stage times: CTS 245 s, output link, test clock and shift hold 2 min together, global route with repair 424 s,
detailed route with one antenna round 2,040 s, GDS 309 s. Detailed routing ended at 0 router violations and
``check_antennas`` at 0 nets (48 after the first pass, 2 after the second, 0 after the third).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r10 (RTL of 84109dc)
     - r13
   * - lock, design, size, structure, placement, equiv, bench, parasitics, corners, grid, coverage, sdc,
       exceptions, macros, mutants, goals
     - pass, structure failed
     - pass
   * - antenna
     - 44 nets
     - pass
   * - gatesim, rtl, power
     - failed (older netlist)
     - pass; power 85.9 mW on the functional workload
   * - crossings
     - two chains through a first stage
     - pass
   * - Setup, func, slow
     - -5.31 ns, 425 endpoints
     - -4.74 ns, 327 endpoints
   * - Hold, func, all corners
     - -0.27 ns
     - -0.04 ns at slow, 1 endpoint; typical and fast met
   * - Hold, shift and capture
     - -4.84 ns
     - -0.68 ns slow, -0.30 typical, -0.07 fast
   * - IR, functional workload
     - not run
     - 1.76% on VDD against 1.6%
   * - drc
     - not finished
     - 4 markers: TM1.b (2) and M4Fil.h (2); Activ, poly and Metal1 to Metal3 density pass
   * - lvs, routing shorts
     - TopMetal1 short at the south-east corner
     - one TopMetal2 short on the west edge

The worst setup path runs through one loop net that the repair's incremental global route sent round the bank
array::

     7    0.32    6.12    4.73   12.21 ^ _37966_/Y (sg13g2_nor3_1)

It was met at global route before that incremental route (+0.012 ns), and no repair ran on the new route. The flow
now repairs a second time after the incremental route.

The pad-bar short lies where a bar of the west VSS pad crosses the end of a VDD TopMetal2 core strap inside the
ring, and the TM1.b markers where a north VSS bar comes within 1.64 um of a VDD shape. ``flow/pdn.tcl`` now leaves
out a bar that comes within 3 um of the other net's shapes, and stops if a pad keeps no bar. On the next grid it left
out one bar of ``u_pad_vss_north0`` and one of ``u_pad_vss_west0``, the two pads of these markers.

Shift IR
--------

``make ir-shift`` on this layout:

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Without pads (mW)
     - Worst drop
     - Net
   * - Whole shift load
     - 56.42
     - 31.27
     - 0.541%
     - VDD
   * - Group 0 phase
     - 50.01
     - 37.53
     - 1.482%
     - VDD
   * - Group 1 phase
     - 53.98
     - 29.16
     - 0.434%
     - VDD
   * - Group 2 phase
     - 36.61
     - 30.34
     - 0.901%
     - VSS
   * - Group 3 phase
     - 102.80
     - 28.54
     - 0.597%
     - VSS

Every group's window held 96% or more of the scan flop power in its own group. The functional workload (1.76%) is
the higher load and misses, so the next grid has 14 um top straps in place of 10 um.

Own scripts
-----------

The scan simulation flushed all 16 chains (410 to 411 flops) and checked a capture in each group, and the reset
X check passed. The layout check passed the hold-buffer share (0.94% of cell area), the notch keep-out and the chain
lengths (0.24% spread), and failed utilization at 55.3% against 53 +- 2: repair, the trees and the test-mode cells
added 14% of cell area after placement. A net and an instance of the east trunk shared a name, which the Verilog
readers refused, so ``flow/final.tcl`` now renames such a net (the trunk nets have names of their own since).

Post-route ECO
--------------

An ECO stage (repair on OpenROAD's extracted parasitics, incremental global route, detailed route) was tried on the
routed database of the run before this one. Its detailed route first stopped on the router's own off-grid jogs at
pad and RAM pins (DRT-1010). With those nets routed again it re-routed every net and stood at 543,000 violations
after three rounds, so it was stopped and taken out of the flow. The last violations are therefore not fixed by ECO.

The constrained check failed on lo_clk to jtag_tck: the boundary sample of ``lo_ready`` was bounded from a virtual
clock at the pin, which the check does not count as the crossing's bound. The virtual clock has since been taken
out, and the sample is timed from ``lo_clk`` again.

Not run: the kit's extra DRC rules (left out over 10,000 cells, as at a release) and the hand-off views target.
