r33: revision D laid out from its RTL, and the last ECO stage
==============================================================

Revision D is revision C1's function with faults DR31 to DR34 mended, so its RTL changes the sequencer, the
registers, row shear 1 and the column shear's pair logic. We built it as a new layout rather than as a functional
ECO on C1: the machine had no build folder left, and C1's database would have taken A's, B's, C's and C1's stages
to rebuild before the ECO could start. ``make gds THREADS=12`` ran from an empty build folder at commit 77254f5 (the
mended RTL with ``REVISION`` 0x04 and ``IDCODE`` 0x4A5E_A04F) with the flow of release 1.2 unchanged. A trial of the
unmended merged RTL (commit 26861a9, 8 threads) had been started first to try the flow on the new machine and was
stopped at global route once the mended RTL was ready; its placement read -1.855 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - Hold WNS
     - Note
   * - synth
     - 40 s
     -
     -
     - 40,200 cells, 6,801 flops (five more than C1's RTL gives: the acknowledge synchronizer, ``done_waiting``,
       ``input_open`` and ``steep``)
   * - place
     - 212 s
     - -0.004
     - -0.602
     - 45,322 cells, 51.7% utilization, congestion estimate 1.09
   * - chains
     - 73 s
     -
     -
     - 16 chains of 411 to 412 flops (0.24%), 12 lockups
   * - cts
     - 278 s
     - -0.536
     - +0.015
     - 292 hold cells
   * - grt
     - 453 s
     - -0.167
     - +0.103
     - 735 hold cells, 1.36% of cell area
   * - route
     - 1983 s
     -
     -
     - no antenna violation
   * - eco
     - 1945 s
     - -0.654
     - +0.074
     - three functional rounds and two shift hold rounds, on each round's extraction

The functional rounds did not converge. Each started from the extraction of the database before it and met the
margin on its own estimates, and each reroute put the miss back at one endpoint of the column pass's ready loop:

.. code-block:: text

   round 1   from -0.36 ns, repair to -0.002 (estimate)
   round 2   from -0.68 ns, repair to +0.158
   round 3   from -0.39 ns, repair to +0.122
   eco       -0.654 ns at u_core.u_rotate.u_colshear.u_pairs.ready_held_reg/D, TNS -0.654 (one endpoint)

The path (func, slow corner) runs from ``stage6_pair[31]`` through the tap checks to ``ready_held``. One stage takes
1.46 ns:

.. code-block:: text

   1    0.13    1.80    1.46    9.40 v _43999_/Y (sg13g2_nand3_1)
   1    0.01    0.33    0.42    9.82 ^ _44000_/Y (sg13g2_nand3_1)

``_43999_`` lies at y = 2419 um and its load at y = 2128 um, so the gate drives 290 um of wire, and the library has
no nand3 stronger than ``_1``. The launch clock arrives at 6.02 ns and the capture clock at 5.03 ns on this path.

We added a last stage, ``eco_fix`` (``flow/eco_fix.tcl``), on the extracted ``eco`` database, and tried it six
times from the same ``eco`` database:

.. list-table::
   :header-rows: 1

   * - Try
     - Edit
     - Result
   * - 1
     - ``repair_timing -setup -sequence sizeup,swap``
     - crashed in ``GlobalRouter::addDirtyNet`` from ``SwapPinsMove``
   * - 2
     - ``-sequence sizeup``
     - crashed in the same callback from ``dbInst::swapMaster``
   * - 3
     - ``repair_design`` first, then sizing
     - -0.594 ns on its own estimate, stopped
   * - 4
     - a buffer at each slow driver of the worst paths, then sizing (20 cells)
     - -0.316 ns after routing, behind another ``sg13g2_nand3_1`` (``_44080_``, 1.25 ns, 283 um of wire, at the
       same place as in ``eco``)
   * - 5
     - buffers only, drivers taken from the worst paths (5)
     - -0.438 ns at ``_44080_``, which none of the enumerated paths passed, since they were all variants of the path
       through ``_43999_``
   * - 6
     - buffers only, every output pin slower than 0.70 ns at the slow corner on a path with under 0.30 ns of slack
       (29)
     - +0.144 ns setup, +0.074 ns hold (the stage report on the stage's own extraction)

The crashes went away once the global router's layer settings were loaded after the edits instead of before them.
The stage as committed (31fee10) is try 6. Its log lists every buffered driver with its edge and slack, from
``_43999_/Y`` (1.80 ns, -0.654 ns) and ``_44080_/Y`` (1.57 ns, -0.456 ns) to drivers with 0.05 to 0.27 ns of slack.
The sign-off of this build is run r34.
