r02: first placement of the RTL
===============================

The first run on the RTL, with the files of that hour (design.json did not yet list ``ovf_colshear_pkg``,
``ovf_colshear_space``, ``ovf_colshear_pairs`` and ``ovf_mbist_memory``, so the run named them itself).

Cell count and size
-------------------

Synthesis gave 36,746 cells (36,728 without buffers and ties), 6,127 of them flops, and 573,101 um2 of cells. The
RTL carries two pixels a beat in its fixed stream widths and does not read ``ovf_pkg::PIXELS``, so a count at one
pixel a beat would need another RTL and was not made. P stays at 2, and the planned size becomes the measured one.

The core side followed from the cells (2,304 um, die 3,070 um). The floorplan predicted 52.7% with a growth of 1.21
from the netlist to placement, and the placed design measured 53.1% (38,443 cells, 650,266 um2), so the growth
stands.

Timing
------

At the slow corner with ideal clocks the core missed by 4.5 ns. The worst paths start at the swath settings in
``u_seq`` and run through long adder chains, about 65 cells deep, into row shear 1 and the compositor::

    Startpoint: u_core.u_seq.settings[164]_reg
    Endpoint: u_core.u_rotate.u_rs1.segments.shift_row[7]_reg
    ...
    12.58   data arrival time

.. list-table::
   :header-rows: 1

   * - Class
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - row shear 1
     - -4.50
     - -1,489
     - ``u_seq.settings`` to ``u_rs1.segments.shift_row``
   * - other (column pass clearance)
     - -4.45
     - -1,458
     - ``u_colshear.u_space.snap_negated`` to ``allowed``
   * - link
     - -0.14
     - -0.14
     - ``link_ready`` to ``li_ready``
   * - SRAM read
     - +0.35
     - 0
     -
   * - SRAM write and address
     - +3.77
     - 0
     -

These went back to the RTL as long paths, not to the constraints.
