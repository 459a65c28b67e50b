r22b: revision B's ECO with room under the fanout limit
=======================================================

The ECO of r22 again, in a build folder of its own (``MIRROR_BUILD=build/mirror2``) on r20's build of revision A,
first with the new clock leaf rule and repair on the nets that the new cells load (commit ae9d312 less the test
ports), then with repair freeing ``test_mode`` and ``test_se`` as A's ECO does (ae9d312). Each was judged by
``signoff run signoff/overfall_mirror.toml -D flow_build=build/mirror2 --only frozen,goals,electrical``.

Three new flops found their sibling's leaf full and took the leaf with the most room under the same parent buffer:

.. code-block:: text

   connected u_core.u_seq.mirror_reg/CLK to clknet_leaf_133_u_core.u_comp.clock_regs, sibling's leaf clknet_leaf_21_u_core.u_comp.clock_regs
   connected u_core.u_xpose.queue_tile[0][46]_reg/CLK to clknet_leaf_216_u_core.u_comp.clock_regs, sibling's leaf clknet_leaf_219_u_core.u_comp.clock_regs
   connected u_core.u_xpose.queue_tile[2][46]_reg/CLK to clknet_leaf_201_u_core.u_comp.clock_regs, sibling's leaf clknet_leaf_203_u_core.u_comp.clock_regs

(``queue_tile[1][46]`` and ``[3][46]`` also went to leaf 216, and ``tile[46]`` stayed on its sibling's leaf 219.)

With the functional constraints' case analysis in place, repair saw the scan enable trees as constant and left
them at 10 and 11 loads. Freed, it found nine fanout violations and one slew violation on the nets that the new
cells load and inserted eleven buffers in ten nets. No setup or hold repair was needed. The netlist check on the
final netlist compared 75 registers, the edit's and those behind the new buffers, and passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Fanout items
     - cells_added (at most 45)
     - nets_rerouted (at most 150)
     - frozen
   * - r22
     - 12 of 12 fail (9 to 11 loads on 11 to 13 pins)
     - 34
     - 117
     - the filler exception matched nothing
   * - r22b, repair in func only
     - 6 fail (shift and capture, ``fanout17814/X`` 11, ``fanout17807/X`` 10)
     - 41
     - 128
     - pass
   * - r22b, test ports freed
     - pass, electrical 37 of 37
     - 43
     - 133
     - pass

The check counts cells without the antenna diodes (the records list two more), and nets with the neighbours that the
detailed router moved. The flow's report of the repaired database gave setup +0.175 ns and hold +0.052 ns, as A's.
Goals on figures of other checks (throughput, die area) could not be judged under ``--only`` and were reported as
errors there. The full sign-off of these inputs is r23.
