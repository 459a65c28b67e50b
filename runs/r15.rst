r15: line-buffer columns 200 um apart, judged at global route
=============================================================

r14 (flow of b3f3eef) missed setup at global route by 2.13 ns. Its worst path ran from a read capture flop in the
column gap to a tap register 314 um north of it, also in the gap, through an ``o21ai_1`` that drove 0.30 pF::

     1    0.30    2.88    2.03   14.03 v _40007_/Y (sg13g2_o21ai_1)
     1    0.15    0.22    1.12   15.15 v wire23516/X (sg13g2_buf_8)
     1    0.10    0.09    0.32   15.47 v wire23515/X (sg13g2_buf_8)

The repair buffers of that net stood at (1660, 1879) and (1933, 2396) um, east of the array, while both ends sat at
x = 1150 um. The banks block Metal1 to Metal4 and Metal5 runs east-west, so north-south routes inside the array's
height exist only in the column gap and beside the array. The guides of r14 show where the north-south wires went
at mid-array (y = 2250 um):

.. list-table::
   :header-rows: 1

   * - Nets crossing y = 2250 um on Metal2 or Metal4
     - r14, 100 um gap
     - r15, 200 um gap
   * - In the column gap
     - 206
     - 278
   * - East of the array
     - 452
     - 120
   * - West of the array
     - 146
     - 62

Repair at global route met setup on its own estimate (+0.057 ns) in r14, and the incremental route then sent the
changed nets round the array again (-1.96 ns). The gap was full of loop and tap logic, and the detailed placer moved
cells up to 242 um to legalize the repair's buffers.

Fix
---

- ``BANK_COLUMN_GAP`` 100 to 200 um. The array is 1,571 um wide and the column gap holds the loop as planned.
- ``CELL_GROWTH`` 1.21 to 1.35, and later 1.30. r13 routed at 55.3% over the notched core (target 53 +- 2), because
  routing grew the cells by 1.39 where the floorplan allowed 1.21. With 1.39 the placed design of r15 was at 50.3%,
  under the band at placement. r16 took 1.35 and placed at 50.7%, which the floorplan check in CI failed, so the flow
  now takes 1.30 (51.6% placed in a placement-only trial). Routing adds about 4.8% to the placed figure.
- Supply pad bars are placed across the pad's width round the straps of the other net. r14 had dropped one bar of
  ``vss_north0`` and one of ``vss_west0``. Every core supply pad now has two bars.
- Metal4 is filled by the flow's own fill, for the two Metal4 density windows of r13.

Result
------

r15 ran the flow of the working tree with ``BANK_COLUMN_GAP = 200`` and ``CELL_GROWTH = 1.39`` to global route and
was stopped there (8 threads).

.. list-table::
   :header-rows: 1

   * - Global route, func, slow corner (flow session)
     - r14
     - r15
   * - Worst setup before repair
     - -2.23 ns
     - -1.27 ns
   * - Worst setup after the first repair round and its incremental route
     - -1.96 ns
     - -0.07 ns
   * - Worst setup after the second round
     - -2.14 ns
     - +0.05 ns
   * - Worst hold after the second round
     - -0.03 ns
     - -0.10 ns (``u_tap.data_shift[10]``)
   * - Overflow
     - 0
     - 0

The stage reports of r15 still print lo_data misses of -1.9 to -2.7 ns. They come from the two-corner session,
which mixes the generated ``lo_clk`` latency between corners. The output link is repaired and judged with one corner
loaded (``output_link`` stage), and sign-off reads one corner at a time.

r16 is the whole flow of commit 3467d19 from a clean checkout with ``make signoff``.
