r10: first route, GDS and full sign-off run
============================================

This run took the clock-tree database of r09 through global routing, antenna repair, fill cells, detailed routing,
the hand-off views and the GDS, and then ran every sign-off check on it once. It was run to see where the design
stands, not to close it. The RTL is still that of commit 84109dc.

Global route
------------

The first global route used the layer adjustments that served other large IHP blocks (0.65 on Metal2, 0.5 on
Metal3, 0.15 above). Its 50 rounds took about ten minutes and stopped with overflow::

    Total          3947982        530101           13.43%             2 /  0 /  8
    [INFO GRT-0018] Total wirelength: 4883616 um
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put the early overflow in cells of zero capacity at the banks' edges and over the bank
columns (x 500 to 1,900 um, y 1,800 to 2,300 um): the banks block Metal1 to Metal4 and Metal5 runs east-west, so nets
between channels must turn through the column gap or round the array, and those north-south routes need Metal2 and
Metal4 there. We compared two settings at five rounds and then ran the better one to the end:

.. list-table::
   :header-rows: 1

   * - Adjustment (Metal2, Metal3, Metal4, Metal5)
     - Overflow after 5 rounds
     - End
     - Wire
   * - 0.65, 0.5, 0.15, 0.15
     - 5,900
     - 8 after 50 rounds, about 10 min
     - 4.88 m
   * - 0.3, 0.3, 0.15, 0.15
     - 3,160
     - 0 after 15 rounds, 74 s
     - 4.34 m

The flow now uses the second setting, and lets a few overflows through to the detailed router
(``-allow_congestion``) rather than stop.

Antenna repair took four rounds (251, 77, 3, 1 violations) with 311 jumpers and 526 ``sg13g2_antennanp`` diodes,
and ``check_antennas`` then found none. 139,637 fill cells (``sg13g2_fill_1`` to ``_8``, no decap) went in before
detailed routing.

Timing at global route
----------------------

We did not repair timing at global route. Beyond the output link of r09, the global-route parasitics show
``clk_core`` short by up to 1.95 ns::

    u_mbist.g_bank[3].u_check.expect_ready -> g_bank[4].u_check.fail      -1.95 ns
    u_colshear.read_capture[23] -> u_colshear.tap_a[0][3]                 -1.93 ns
    u_colshear.store_bank[0][2] -> u_colshear.port_a_address[66]          -1.56 ns

The first path launches from core group 0 at 5.98 ns and is captured in another group at 5.30 ns, and its first
stage drives 0.32 pF with a 2.02 ns slew. The group trees were trimmed to the same earliest flop, not the same mean,
so groups differ by up to 0.7 ns, and no slew repair ran on the longer routed wires. Detailed routing was started
anyway, to have a first routed layout within the time of this run.

Detailed route
--------------

``detailed_route`` with 8 threads started from 22,664 violations and fell to 96 by the 16th round. The remaining
ones were shorts on Metal3 between signal nets and VDD or VSS in the bank channels (x 1,330 to 1,355 um, y 2,355 to
2,400 um) and at the foot of the column gap, where the grid's stacked vias from Metal1 to TopMetal1 stand among the
RAM pins.

GDS
---

``make gds`` makes a seal ring with the kit's ``sealring.py`` at the die size (3,060 um), streams the DEF with the
cell, pad, bond-pad and RAM layouts and the seal ring into one top cell with ``flow/gds.py``, and fills metal with
the kit's ``filler.py -rd no_activ``, which took 4 min 10 s on the placed design. Activ and poly are not filled.
At 0 violations after 25 rounds (22 min 29 s, 8 threads), ``check_antennas`` found 44 nets over the ratio again::

    [INFO ANT-0002] Found 44 net violations.
    [INFO ANT-0001] Found 58 pin violations.

The flow repairs antennas at global route only, so these stayed in the database.

First sign-off run
------------------

``signoff run signoff/overfall.toml -j 8 --out build/signoff/full`` on ``build/flow/final/overfall.odb`` and
``overfall.gds``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, equiv, placement, grid, bench, parasitics, corners, exceptions, constrained, sdc, macros,
       coverage, mutants
     - PASS
   * - structure
     - FAIL, the 16 lockup latches are not listed under ``[[allow]]``
   * - antenna
     - FAIL, 44 nets, worst ratio 209 against 200
   * - power, ir
     - ERROR, the workload fails on the final netlist
   * - gatesim
     - FAIL, 6 of 22 items, on the synthesized netlist as well as the final one
   * - rtl
     - FAIL, 2,033 of 6,262 registers differ from the RTL
   * - electrical
     - FAIL, 13 of 37 items, worst slew 6.45 ns (``u_pad_test_mode/p2c``), worst load 595 fF
   * - slack
     - FAIL, 52 of 78 items
   * - clocks
     - FAIL, 28 of 50 items
   * - crossings
     - FAIL, 15 of 17 items, two chains change tree right after a synchronizer's first stage
   * - routing
     - FAIL, one VDD to VSS short on TopMetal1, and the bond pads counted as signal routing on TopMetal2
   * - lvs
     - FAIL, 26 of 27 items, VDD and VSS joined by that short
   * - drc
     - see below

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - -5.309 ns (425 endpoints, TNS -754.9 ns)
     - -0.265 ns (10 endpoints)
   * - func, typical
     -
     - -0.068 ns
   * - func, fast
     -
     - -0.074 ns
   * - func, output link
     - -0.500 ns (``li_ready``)
     - -0.300 ns (``lo_data[7]``, typical)
   * - shift and capture, slow
     - -3.652 ns (382 endpoints)
     - -4.841 ns (453 endpoints)
   * - shift and capture, typical
     -
     - -2.850 ns

The worst functional path shows why setup fell from -1.95 ns at global route to -5.31 ns extracted::

     1  493.7679    6.2959    4.6357   13.9437 ^ _37339_/Y (sg13g2_a21oi_1)
     2  418.0627    2.6264    1.8182   17.5193 ^ _37359_/Y (sg13g2_nand2_1)

Single small gates drive 0.4 to 0.5 pF of routed wire. These nets run across the line-buffer array by the detours
that the global router chose, and nothing resized or buffered them after routing. The same nets give the slew and
capacitance failures.

The functional failures of power, ir, gatesim and rtl do not come from the layout. The layout was built from the
RTL of commit 84109dc, while design.json and the bench's expected outputs (``tests/cases``) already follow the RTL
being edited in the work tree. The synthesized netlist fails the same runs, and equiv, which compares the final
netlist with the synthesized one, passes.

What this run decided
---------------------

- Repair slew, capacitance and setup at global route (``estimate_parasitics -global_routing``, ``repair_design``,
  ``repair_timing``, incremental global route) before detailed routing, and repeat antenna repair after it.
- Align the core, link and APB trees of a group in test mode, or shift and capture hold cannot close: the core
  trees are 4 ns behind the link west tree and the shift enables miss hold by 4.8 ns.
- Trim the core group trees to one mean, not one earliest flop.
- Keep chains from changing tree right after a synchronizer's first stage, and move the easternmost south VSS bar
  off the VDD ring.
- Rebuild from the current RTL, which has been committed since.

The drc check had not finished when this record was written: the main, front-end, well and density decks and
five of the six parts of the extra rules had ended. Besides the Pad.fR markers of the kit's bond pads, which
sign-off notes and does not count, they found one TM1.b marker at the ring short, ten Slt.c markers (one per pad bar
of 60 um, over the 30 um allowed without slits), and density misses: Activ and poly (not filled), and 2, 7 and 4
windows of 800 um under 25% on Metal1, Metal2 and Metal3.

Not run or not finished: the last part of the extra drc rules (extra0), the kit's stricter antenna deck, a scan
shift simulation (not written yet) and IR drop (no power figure, since the workload failed).

Stage times: global route 225 s with antenna repair and fill, detailed route 1,462 s, final views 3 s, GDS 355 s
(seal ring 4 s, merge a few seconds, metal fill about 5 min), sign-off run about 11 min for timing and 30 min for lvs, with drc still running after 45 min.

``make ci``, run afterwards in a build folder of its own (``FLOW_BUILD=build/flow/citest``, 4 threads, beside the
sign-off run) on the RTL of the work tree, passed: bench, model tests, flow check, early sign-off and floorplan
check, with placement in 184 s.
