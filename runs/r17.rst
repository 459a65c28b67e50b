r17: routed trial of the r17 flow, and the first ECO round
==========================================================

``make route`` ran on a fresh clone of commit 58119a8 (8 threads): the APB registers in one scan group,
``sg13g2_sdfrbpq_2`` free for repair once the chains are stitched, slew and capacitance margins of 20% and a setup
margin of 0.25 ns at global route, and a hold margin of 0.10 ns. The database was then taken through the ECO stage
of the later flow (``flow/extract.tcl`` and ``flow/eco.tcl``, run by hand in a folder of its own at 6 threads), to
judge the ECO before the full run. The sign-off command was not run on r17.

Flow figures
------------

Global route met its own targets: setup +0.25 ns and hold +0.10 ns in the flow's session after two repair rounds.
The chain stage put all 267 APB registers in group 3 (107 had fallen in group 2 and 160 in group 3 by location).
Detailed routing ended at 0 violations and 0 antenna nets.

Extraction against the global-route estimate
--------------------------------------------

The routed wires were extracted with the kit's RCX rules and scaled by 1.11 for the slow corner. On that
extraction the worst functional setup slack was -1.84 ns, where the flow had seen +0.25 ns. Net by net, the
global-route estimate of the same database, written with ``estimate_parasitics -global_routing -spef_file``, gave
this share of the extracted capacitance:

.. list-table::
   :header-rows: 1

   * - Extracted net capacitance (slow)
     - Nets
     - Estimate / extraction (median)
   * - 20 to 50 fF
     - 3,977
     - 1.02
   * - 50 to 100 fF
     - 1,149
     - 0.91
   * - 100 to 150 fF
     - 445
     - 0.81
   * - 150 to 300 fF
     - 428
     - 0.74
   * - over 300 fF
     - 79
     - 0.63

Long nets are where the estimate falls short, and they carry the critical paths (a ``sg13g2_buf_1`` from the
line buffer's read capture into the vertical taps drove 0.25 pF with a 1.68 ns edge). This is the gap that r16
showed between the flow (+0.08 ns) and sign-off (-1.00 ns on the loop).

ECO round
---------

The ECO reads the extraction of the routed database, repairs slew, capacitance, setup and hold, places only the
new and resized cells, and reroutes the changed nets. Its first form failed twice on a small block before it was
used here: extraction in the same session rewrites the wires that it reads (``DRT-1010``, non-orthogonal wires at
the next detailed route), so it runs in a session of its own, and rebuffering needs global routes in memory
(``RSZ-0074``), which ``read_guides`` does not give, so the round routes globally again.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup, func slow (own extraction)
   * - Routed database
     - -1.84 ns
   * - After slew and capacitance repair (68 buffers, 34 cells resized)
     - -0.79 ns
   * - After setup repair, as the ECO session estimated it
     - -0.11 ns
   * - ECO routed and extracted again
     - -0.85 ns (``read_capture[24]`` to ``tap_a[0][0]``)

The round took 25 minutes and left 0 router violations and 0 antenna nets. Its own estimate of the changed nets was
optimistic in the way the table above shows: the worst net lost a pin swap's worth of estimate (0.158 pF estimated,
0.263 pF extracted). The flow of r18b therefore raises the layers' capacitance by 1.5 for the estimates in the ECO
stage.

Not done
--------

- No sign-off run, DRC or LVS on r17.
- The global route stage still repairs on the unscaled estimate. Scaling it as the ECO does needs a run from the
  global route on.
