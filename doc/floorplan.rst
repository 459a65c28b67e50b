Overfall-RIE floorplan and power grid
=====================================

Overfall-RIE is one flat level on IHP SG13G2: a ring of 98 pads, a core with twelve SRAMs, and a notch in the core's
south-east corner that stays empty for the next revision's temperature sensor. The line buffer takes the north-west
corner, the transposer and compositor RAMs the south-west, and the logic fills the band between them and the east
side. The flow in ``flow/`` builds all of it from the netlist by query, and ``make check-floorplan`` holds the placed
design to the figures below.

Die and core
------------

We size the core from the cell area, so that cells and macros fill 53% of the core rectangle less the notch:

    side = sqrt((cells x growth + macros) / (0.53 x (1 - 0.57 x 0.351)))

The notch is 0.57 of the side east-west and 0.351 north-south, one fifth of the rectangle, with its long side on the
south edge. The macros take 1,557,174 um2. The netlist grows by scan flops (``sg13g2_dfrbpq_1`` at 49.0 um2 becomes
``sg13g2_sdfrbpq_1`` at 63.5 um2) and by the buffers of ``repair_design``, and ``growth`` = 1.21 allows for both. On
the first run of the RTL (r02) the floorplan predicted 52.7% and the placed design measured 53.1%.

The east edge sets a lower bound. Its 19 link pads stand above the notch in 81 um slots (80 um pads and a filler), so
the pad row there, side x (1 - 0.351) + 60 um long, must reach 19 x 81 um, which gives a side of at least 2,279 um.
The RTL of the recorded runs needs 2,275 to 2,304 um, so the two bounds nearly meet. The flow takes the larger and
rounds it up to 10 um. Other pad groups need less (the north edge 2,067 um).

Outside the core, each side carries the seal ring and bond pads (140 um), the pad row (180 um) and a 60 um margin for
the core ring (two 20 um rings, 5 um apart and 5 um from the core), so the die is the core side plus 760 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run r07)
   * - Die
     - 3,060 x 3,060 um
   * - Core rectangle
     - 2,300 x 2,298 um, from (380.16, 381.78)
   * - Notch
     - 1,311 x 805 um, from (1369.44, 381.78), 0.200 of the rectangle
   * - Usable core
     - 4.231 mm2
   * - Utilization over the notched core
     - 53.0% placed, target 53 +- 2%

The core outline is a polygon, so ``initialize_floorplan`` makes no rows in the notch. Cells stay out because there
are no rows, and the grid stays out because it is built with a blockage on the top metals there. Signal wiring stays
out too, so that the next revision's sensor and its wires go in without touching routed nets: after the grid is
built, ``flow/pdn.tcl`` puts a routing blockage on Metal1 to Metal5 over the notch, 2 um inside its two inner edges
(``NOTCH_ROUTE_MARGIN``) so that the rows beside it keep their pin access. The APB read data and ``irq`` pads south of
the notch then reach the core through the strip between the pad row and the core's south edge. The layout check of
``make signoff-scripts`` fails on any signal wire inside that box.

Pads
----

Pads are listed in ``flow/config.mk`` in edge order and spread at equal pitch over their span of the pad row, so that
every pad keeps an I/O filler on each side. Some of the kit's supply pads break its rules where they abut another pad,
and the equal pitch avoids that without a special case. Each edge's order follows the data flow: link receive beside
the south-west block, link transmit beside row shear 2, APB above the line buffer and the registers. The slots beside
the notch hold supply pads and slow pins only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Pads, from south or west
     - Pitch
   * - West
     - whole row
     - ``li_data[0:7]``, ``li_clk``, ``li_ready``, ``li_valid``, ``li_data[8:15]``, ``rst_n``, ``clk_core``, VSS,
       VDD, IOVSS, IOVDD
     - 97 um
   * - North
     - whole row
     - VDD, VSS, IOVDD, IOVSS, ``apb_paddr[7:0]``, ``apb_pwdata[7:0]``, ``apb_pwrite``, ``apb_penable``,
       ``apb_psel``, ``apb_presetn``, ``apb_pclk``, ``apb_pready``, ``apb_pslverr``
     - 90 um
   * - South
     - west of the notch
     - ``jtag_trst_n``, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, VDD, VSS, ``test_clk``,
       ``test_mode``, ``test_se``
     - 104 um
   * - South
     - beside the notch
     - IOVDD, IOVSS, ``apb_prdata[7:0]``, ``irq``, VSS, VDD
     - 105 um
   * - East
     - beside the notch
     - IOVSS, IOVDD, VSS, VDD
     - 217 um
   * - East
     - beside usable core
     - ``lo_data[0:7]``, ``lo_clk``, ``lo_valid``, ``lo_data[8:15]``, ``lo_ready``
     - 82 um

Every edge holds a core supply pair, and two pairs stand beside the notch (south and east). The east row above the
notch has 19 slots, exactly the link's 19 pads.

Macros
------

Every RAM has its pins on its bottom edge in R0, so R0 faces them down and MX faces them up. The flow finds the RAMs
by master and orders each kind by name. Each keeps a 15 um halo without rows.

Banks k and k+4 hold the two row parities of one column group and are read together, so they form a pair. In a pair
the even bank sits on top facing down and the odd bank below it facing up, across a 100 um channel that holds both
banks' read flops. The pairs form a 2 x 2 array 40 um in from the north and west core edges. Its two columns stand
200 um apart, a gap that was meant for the address-and-conflict loop (see below) and that carries the array's
north-south routes. Pairs stand back to back 22 um apart. The array is 1,571 x 1,104 um. The banks block Metal1 to
Metal4, so only Metal5 crosses it.

The address-and-conflict loop drives all sixteen bank ports in one cycle. Left to the placer, its queue sits in
the channel of banks 3 and 7 and its port registers in the two upper channels (run r07). A hard region that held its
356 registers to the gap between the columns (run r06) left the loop 0.6 ns short and the interpolator 2.3 ns short,
and raised the placer's congestion estimate from 1.10 to 1.46, so the flow sets no region. The gap stays, since
nets to the far channels cross the array there below Metal5.

The transposer RAMs sit on the south edge of the south-west block, ``u_xp_ram1`` below ``u_xp_ram0``, and the two
compositor RAMs side by side above them, all facing up with 80 um channels above them for their flops. The two
compositor RAMs stand 30 um apart, which is two halos, so no rows are left between them. The block ends 70 um short
of the notch.

.. list-table::
   :header-rows: 1

   * - RAMs
     - Size
     - Lower left corner (run r07)
     - Faces
   * - ``u_lb_bank0``, ``u_lb_bank1``
     - 685.5 x 219.8 um
     - x 420 and 1,206, y 2,419
     - down
   * - ``u_lb_bank4``, ``u_lb_bank5``
     - 685.5 x 219.8 um
     - x 420 and 1,206, y 2,098
     - up
   * - ``u_lb_bank2``, ``u_lb_bank3``
     - 685.5 x 219.8 um
     - x 420 and 1,206, y 1,856
     - down
   * - ``u_lb_bank6``, ``u_lb_bank7``
     - 685.5 x 219.8 um
     - x 420 and 1,206, y 1,535
     - up
   * - ``u_xp_ram1``, ``u_xp_ram0``
     - 702.8 x 137.0 um
     - x 421, y 423 and 643
     - up
   * - ``u_sw_ram0``, ``u_sw_ram1``
     - 416.6 x 191.3 um
     - x 421 and 868, y 862
     - up

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch or order
   * - Rails
     - Metal1
     - 0.44 um
     - every row
   * - Straps
     - TopMetal1, vertical
     - 14 um
     - 150 um
   * - Straps
     - TopMetal2, horizontal
     - 14 um
     - 150 um
   * - RAM straps
     - Metal5, horizontal, over each RAM
     - 5 um
     - 40 um
   * - Core ring
     - TopMetal1 (sides), TopMetal2 (top and bottom)
     - 20 um, 5 um apart
     - VSS inside, VDD outside
   * - Notch edges
     - TopMetal2 along the north edge, TopMetal1 along the west edge
     - 20 um, 5 um apart
     - one pair each

The straps cross the RAMs too. The Metal5 straps cross the RAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and join the TopMetal1 straps above, since the core grid alone does not reach them. A pair of ring-wide
straps runs along each inner edge of the notch and meets the core ring at both ends, so that the pads beside the notch
feed the grid from the ring, and every strap that the notch cuts ends on them.

The ring is joined to the ten core supply pads by two 25 um bars a pad, 10 um apart, from each pad's rail to its
ring. The kit wants slits in top metal wider than 30 um, and the first sign-off run (r10) found one Slt.c marker at
each of the single 60 um bars used before. A VSS bar on the north or south edge runs on TopMetal1, so it must stay
clear of the VDD ring's TopMetal1 sides. The easternmost south pad is therefore VDD, and ``flow/pdn.tcl`` stops when
a VSS bar would cross a VDD side, as it did with the pad order of r10. We do not use
``add_pdn_ring -connect_to_pads``, because its bars join every pad and cut back every strap that meets one of them,
short of the ring. In r01 that left 9 of 16 VDD TopMetal2 straps and the notch's TopMetal2 VDD strap off the ring.

The pass that puts in the bars' TopVia2 arrays would also lay arrays inside the kit's cells, wherever a supply net
has TopMetal1 under TopMetal2: over the whole of each supply pad's bond pad, and over a VDD pad's core supply rail.
Both cells join those two metals with TopVia2 cuts of their own, and an array over them merges with those cuts into
shapes that break the kit's TopVia2 width and space rules (TV2.a, TV2.b) and put cuts under the bond pad's opening.
``flow/pdn.tcl`` therefore removes every TopVia2 array that overlaps a TopMetal2 pin of its own net inside a pad or
bond pad: a bar that reaches such a pin is joined to it on TopMetal2 already. A VSS bar on TopMetal2 keeps its vias
onto a VSS pad's TopMetal1 rail, where the pad has no TopMetal2 and no TopVia2. The sign-off command holds the kit's
cells as black boxes and does not see this; ``make kit-drc`` runs the kit's decks on the layout around them (see the
verification plan, "Sign-off scripts of our own").

The limit is 2% of static drop at 1.25 times the higher load, so 1.6% at each load, 19.2 mV on a 1.2 V rail. The
load is about 36 mW of flop clock power (OpenSTA at the typical corner with its default activity), 24 mW of RAM
access (36 pJ a read and 42 pJ a write at the typical corner, about six accesses a cycle) and 25 mW of logic and
clock tree, 85 mW in all, or 89 mA at 1.25 times. We round that up to 100 mA for the estimate.

- Mesh. The straps form a sheet of 0.021 x 150 / 14 = 0.23 ohm a square upward and 0.0145 x 150 / 14 = 0.16 ohm
  across. A square sheet loaded evenly and fed at its edges drops 0.074 x I x R at its centre, 1.4 mV here.
- Ring. A 20 um ring is 0.73 ohm/mm on TopMetal2 and 1.05 ohm/mm on TopMetal1. A pad beside the notch reaches the
  grid through about 1.2 mm of ring either way, 0.46 ohm, and the pads away from the notch through about 0.06 ohm.
  The pads share the current by those resistances, so the ring adds about 100 mA x 0.018 ohm = 1.8 mV.
- Rails and vias. A rail fed every 150 um by each net carries about 9 uA, and its own drop and that of the via
  stack stay under 0.1 mV.

That is under 4 mV a rail, a fifth of the limit. The sign-off IR runs read more, and the strap width comes from them.
The 10 um straps of run r13 missed the limit at the functional workload, so the flow builds 14 um straps
(``TOP1_STRAP_WIDTH`` and ``TOP2_STRAP_WIDTH`` in ``flow/config.mk``).

.. list-table:: Static IR drop on the worst rail
   :header-rows: 1

   * - Run
     - Top straps
     - Functional workload
     - Whole shift load
     - Worst shift group
   * - r13
     - 10 um
     - 1.76% (VDD)
     - 0.54% (VDD)
     - 1.48% (group 0, VDD)
   * - r16
     - 14 um
     - 1.05% (VDD)
     - 0.44%
     - 1.00% (group 0)
   * - r30
     - 14 um
     - 1.06% (VSS, 12.8 mV)
     - 0.39% (VSS)
     - 0.90% (group 0, VDD)

Fill
----

The GDS is filled in two steps. ``flow/fill.py`` places the kit's Activ and GatPoly filler unit (a 3.4 um Activ
square crossed by a 5.0 x 1.4 um GatPoly bar, on a 5 um grid) wherever the die is 1.5 um clear of every cell outline,
12 um clear of the bond pads and 5 um inside the seal ring. That takes in the notch, the core margin, the band
outside the pads and the macro halos. It also fills Metal1 to Metal3 between the wires outside the macros and pads,
where the kit's filler, which keeps its small squares 1.5 to 2 um apart, fits almost nothing. The kit's
``filler.py`` then fills the metal that is left. On the routed layout of r10 the die then held 37.7% Activ and 17.0%
GatPoly, with no 800 um window under the kit's density limits (kit density deck, run by hand).

Routing across the line buffer
------------------------------

The banks block Metal1 to Metal4 and Metal5 runs east-west, so no signal can cross a bank from north to south.
Nets between the channels of two pairs, and between a channel and the logic below the array, turn through the
column gap or run round the array's east end. The global router sees this as overflow in the zero-capacity
cells at the banks' edges, which it clears by detours.

With the columns 100 um apart the gap was full. At mid-array 206 nets crossed north-south in the gap and 452 east
of the array, and the repair's incremental routes sent tap and loop nets round the array (r14, -2.13 ns at global
route). At 200 um the gap took 278 and the east side 120, and setup met at global route (r15, +0.05 ns).

The router's capacity is cut by 0.3 on Metal2 and Metal3 and by 0.15 on Metal4 and Metal5. With 0.65 and 0.5 on
Metal2 and Metal3 the column gap and the array edges had too little north-south capacity: 50 rounds left 8
overflows and 4.88 m of wire, against none after 15 rounds and 4.34 m with the settings above (run r10).

Repair after routing
--------------------

The global-route estimate reads long nets light. On r17's routed database it gave 0.74 of the extracted
capacitance on nets of 150 to 300 fF and 0.63 above, and the flow met +0.25 ns at global route where its own
extraction read -1.84 ns. So the flow ends with an ECO stage on the routed database:

- ``flow/extract.tcl`` extracts the routed wires with the kit's RCX rules, scaled by 1.11 and 0.89 for the slow
  and fast corners, in a session of its own, since extraction rewrites the wires that it reads.
- ``flow/eco.tcl`` times both corners on that extraction, repairs slew, capacitance, setup and hold, places only
  the new and resized cells with every other cell locked, and routes the changed nets again. The nets that it
  changes are timed on global-route estimates with the layers' capacitance raised by 1.5 until they are routed.

In r18b this round took the worst functional setup from -0.99 ns to -0.13 ns on the flow's extraction and to
-0.16 ns at sign-off.

Not done yet
------------

- The loop is not held in the gap between the bank columns (see Macros). Its placed and routed timing is in the run
  records (r16 missed by 1.00 ns on the loop, and no loop path misses in r18b).
- The strap widths have not been reduced to what the measured IR figures allow (see "Power grid").
- The RAM pins lie on a 0.51 um pitch, which no track grid fits (``MPL-0002``), so the router reaches them off the
  track grid.
- r16 had five TM2.b markers where the supply pad bars started 5 um inside the pads. At 10 um, as now, r18 and
  r18b are clean.
- The pad connection pass still leaves four TopVia2 arrays out where Metal1 rail stacks crowd the inner ring
  (``PDN-0110``, r16). The bars join their rings through the straps' vias, LVS is clean and the IR runs pass.
