r20: the setup lost in ECO round 1
==================================

The ECO stage of r20 (release 1.0) runs three functional rounds, each on the extraction of the database before it.
Round 1 took setup at the slow corner from +0.107 ns on the routed database to -0.604 ns, and rounds 2 and 3 brought
it back to -0.016 and +0.175 ns. We timed each database of r20's build on its own extraction to find where round 1
lost it. The flow was not changed and no stage was run again in the build folder.

Rounds
------

Each database was timed in func with the slow and fast views, the fitted layer RC at the slow corner's capacitance,
the 5% derate and the output link left to sign-off, as the stage report times a routed stage. Hold is the fast
corner's.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Worst setup path
     - Worst hold path
   * - Routed (``route``)
     - +0.107 / 0.000
     - +0.076
     - ``u_pairs.stage5_pair[32]`` to ``u_pairs.ready_entered``
     - ``u_link_rx.captured_data[0]`` to ``u_link_rx.u_fifo.storage[0][0]``
   * - Round 1
     - -0.604 / -12.216
     - +0.041
     - ``u_colshear.store_address[0][15]`` to ``u_colshear.port_b_address[29]``
     - ``u_rs2.raster.row[0]`` to ``u_rs2.raster.row[1]``
   * - Round 2
     - -0.016 / -0.023
     - +0.052
     - ``u_colshear.queue[0][27]`` to ``u_colshear.port_b_address[29]``
     - ``u_pairs.row_negated[33]`` to ``u_colshear.read_negated[33]``
   * - Round 3
     - +0.175 / 0.000
     - +0.052
     - ``u_seq.settings[163]`` to ``u_pairs.stage5_distance[17]``
     - ``u_pairs.row_negated[33]`` to ``u_colshear.read_negated[33]``

The figures agree with the ECO log's readings at the start of each round and with the stage summary. Round 1's
own lines:

.. code-block:: text

   eco: core group 0 mean 4.797 ns, latest 5.075 ns, 2 buffers of 0.127 ns
   eco: core group 2 mean 5.075 ns, latest 5.075 ns, 0 buffers of 0.127 ns
   [INFO RSZ-0034] Found 297 slew violations.
   [INFO RSZ-0035] Found 18 fanout violations.
   [INFO RSZ-0036] Found 175 capacitance violations.
   [INFO RSZ-0038] Inserted 315 buffers in 442 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.062 | ... port_b_address\[49\]_reg/D
       final |       0 |       2 |        1 |      0 |     0 |    +0.0% |    0.177 | ... fail_reg/D

and round 2's reading of round 1's extraction:

.. code-block:: text

   worst slack max -0.60
   u_core.u_rotate.u_colshear.port_b_address[29]_reg/D (sg13g2_sdfrbpq_1)   12.91   13.51   -0.60 (VIOLATED)

Cause
-----

All 35 endpoints under zero after round 1 start at ``u_colshear.store_address[0][15]_reg`` and end in the loop's
port B registers (31 ``port_b_address``, 3 ``port_b_enable`` and ``queue[0][36]``). On the routed database 34 of them
had at least +0.6 ns and ``queue[0][36]`` +0.443 ns, and the path from ``store_address[0][15]`` to
``port_b_address[29]`` had +2.036 ns. Its data path grew from 5.37 to 8.25 ns through three of the 41 fanout buffers
that round 1 added.

The fanout violations were antenna diodes. Each of the 18 nets that repair found over the kit's fanout of 8 has at
most 8 logic loads, and the rest are ``sg13g2_antennanp`` pins put in at global route and in the detailed route's
antenna rounds, after the last repair. Repair counts a diode's pin as a load against the Liberty
``default_max_fanout``, while sign-off's fanout check leaves diodes aside. ``store_address[0][15]`` drove 8 logic
loads and 4 diodes, and ``wire23392`` (``sg13g2_buf_8``) 4 logic loads and 12 diodes. Each net reaches a group of
loads and diodes about 530 to 565 um north of the rest.

Repair split each of them into two nets that both make the long run:

- ``store_address[0][15]/Q`` now drives ``fanout24265`` (``sg13g2_buf_1``, beside the flop, with the 8 logic loads,
  two of them at the far end) and ``fanout24266`` (``sg13g2_buf_1``, at the far end, for the 4 diodes).
- ``wire23392`` now drives one diode at the far end and ``fanout24054`` (``sg13g2_buf_1``, sized to ``buf_2`` by
  setup repair) at the near end. ``fanout24054`` drives two logic loads, five diodes and ``fanout24053``
  (``sg13g2_buf_1``) at the far end, which drives the other two logic loads and six diodes.

Repair timed these nets on placement estimates, which read them at about half their extracted capacitance. A replay
of round 1 on the routed database gave the log's counts and figures to the last digit, and with them repair's own
view of the path:

.. list-table::
   :header-rows: 1

   * - Driver
     - Routed database
     - Round 1, repair's view
     - Round 1, extracted
   * - ``store_address[0][15]/Q`` (``sdfrbpq_2``)
     - 12 loads, 0.272 pF, 0.945 ns
     - 2 loads, 0.137 pF, 0.706 ns
     - 2 loads, 0.328 pF, 1.006 ns
   * - ``fanout24265`` (``buf_1``, new)
     -
     - 8 loads, 0.171 pF, 1.005 ns
     - 12 loads, 0.280 pF, 1.528 ns, 1.76 ns slew
   * - ``wire23392`` (``buf_8``)
     - 16 loads, 0.284 pF, 0.405 ns
     - 2 loads, 0.182 pF, 0.389 ns
     - 2 loads, 0.359 pF, 0.412 ns
   * - ``fanout24054`` (``buf_2``, new)
     -
     - 8 loads, 0.136 pF, 0.463 ns
     - 8 loads, 0.289 pF, 0.917 ns
   * - ``fanout24053`` (``buf_1``, new)
     -
     - 0.296 ns
     - 0.572 ns (0.97 ns input slew)
   * - Path to ``port_b_address[29]``
     - data 5.373 ns, slack +2.036
     - data 6.661 ns, slack +0.924
     - data 8.250 ns, slack -0.604

The extracted ``fanout24265`` net holds four more diodes, which round 1's own antenna repair put on the rerouted net.

The core group balance did not cause the loss. It put two ``sg13g2_buf_2`` at the roots of groups 0, 1 and 3, and
their means moved from 4.80, 4.83 and 4.80 ns to 5.07, 5.13 and 5.09 ns against group 2's 5.12. The capture clock of
``port_b_address[29]`` (group 3) came 0.26 ns later, which helped the failing paths, and the routed database's worst
path (group 2 to group 1) went from +0.107 to +0.319 ns. It cost about 0.16 ns on four ``u_pairs.stage5_distance``
endpoints in group 2, which kept +0.148 ns or more. One of them, ``settings[163]`` (group 1) to
``stage5_distance[17]``, is the worst path of round 3 and of sign-off. The fast-corner hold of ``u_rs2.raster.row[0]``
(group 2) to ``row[1]`` (group 1) fell to +0.041 ns, as the capture clock came 0.30 ns later at the slow corner. The
slew and load buffers at 40% margins (203 ``wire``, 68 ``load_slew`` and 3 ``max_cap`` buffers) lie on none of the
35 failing paths.

Rounds 2 and 3 repaired it on routed nets. Round 2's setup repair removed ``fanout24265`` (its one removed buffer),
so that the flop drives the logic loads directly again, and the round took ``fanout24054`` to ``sg13g2_buf_4``.
Round 3 took it to ``sg13g2_buf_8``. Round 2 found 11 fanout violations and round 3 one.

Fix
---

Release 1.0 is not affected, since round 3 repairs what rounds 1 and 2 left and sign-off reads +0.175 ns. The same
can happen in any later ECO round, because every routed database carries diodes that the fanout count sees (round 2
still found 11 such nets and round 3 one). Two changes would avoid it, and neither was tried:

- keep fanout out of the ECO rounds' repair and leave it to the repair at global route, which runs before any diode
  is placed, with sign-off's fanout check behind it
- take the routed diodes out before the round's repair and let the round's own antenna repair put back those that
  the new routes need

What was run
------------

- OpenROAD sessions of our own (1 thread, ``nice -n 19``) on ``route``, ``eco_round1``, ``eco_round2`` and
  ``eco_round3`` of r20's build with their slow and fast SPEF files, set up as the stage report sets them up: worst
  slack and TNS, the four core group means and every core flop's clock arrival, the instance lists, and paths to the
  35 failing endpoints on round 1 and on the routed database.
- A count of the loads, logic and diodes apart, of every net with more than 8 loads on ``grt`` and ``route``. The
  routed database has 18 such nets (``grt`` 11), every one of them with at most 8 logic loads.
- A replay of round 1 on ``route`` in memory (2 threads), with the steps of the ECO script up to setup repair and
  the same settings. It reproduced the log's group buffers, repair counts and setup repair to the last digit. Nothing
  of it was saved, placed or routed.

Not checked:

- shift and capture modes, the typical corner and the sign-off command on these databases
- the two shift-hold rounds after round 3
- either fix above, and whether the repair can be given a fanout limit that leaves diodes aside
