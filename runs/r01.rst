r01: flow bring-up on a stand-in top
====================================

Before the RTL existed we brought up the flow on a stand-in top in ``build/flow/dev``: the 98 pads named as the
real ones, the real SRAM wrappers with their twelve macros under the real instance names, and 20,289 cells of
pipelined filler logic. Its timing and utilization mean nothing. The run decided how the floorplan, the pad ring and
the grid are built.

Pad ring nets
-------------

``connect_by_abutment`` gave the pad ring nets of its own, because the global connections were made only later in
the grid stage::

    u_pad_vdd_west0 vdd -> IO_CORNER_NORTH_WEST_INST.vdd_RING

The core ring then joined pads whose rails were not on VDD. The floorplan now makes the global connections before
the pads abut, and every pad rail lands on VDD, VSS, IOVDD or IOVSS.

Straps cut short at the pads
----------------------------

With ``add_pdn_ring -connect_to_pads`` pdngen joins every pad's rails to the ring, and every strap that meets one of
its bars is trimmed back to its last crossing. Nine of the 16 VDD TopMetal2 straps ended 157 um short of the west ring,
and the VDD strap along the notch's north edge reached neither end::

    h VDD 487.66 2597.66 y 1209.36     (strap from x to x at y, um)

Without pad connections every strap reaches the ring. The grid stage now builds the ring alone and joins it to the
ten core supply pads by bars of its own, with the vias put in by a second pdngen pass on the existing shapes
(``define_pdn_grid -existing``). The notch's edge straps are added before the other straps, because the first trial
lost the VDD one where a VSS strap overlapped it.

.. list-table::
   :header-rows: 1

   * - Horizontal straps reaching the west ring
     - VDD
     - VSS
   * - Stock pad connection
     - 7 of 16
     - 11 of 16
   * - Own bars
     - 16 of 16
     - 16 of 16

Other findings
--------------

- A polygon core in ``initialize_floorplan`` leaves the notch without rows (``IFP-1002 Added 603 polygon-aware
  rows``), and the placer keeps cells out of it.
- pdngen could not join the rails between the two compositor RAMs, 10 um of rows between their halos
  (``PDN-0179 Unable to repair all channels``). Their gap is now 30 um, two halos, with no rows.
- The buffers of ``repair_design`` had no supply until ``global_connect`` ran again after detailed placement. The
  flow check found them (``supply pin place10949/VDD is not on a POWER net``).
- Global placement runs routability-driven and timing-driven on this kit (``GPL-1013 Total timing-driven delta area:
  +22.66%``).
- ``save_image`` of OpenROAD writes no file here, offscreen or under xvfb-run (``GUI-0078``), so ``make picture``
  renders the DEF with KLayout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synth
     - 11 s
   * - floorplan
     - 2 s
   * - pdn
     - 12 s
   * - scan
     - 1 s
   * - place
     - 106 s

The placed stand-in is in ``r01_placement.png``. Nothing beyond placement was run.
