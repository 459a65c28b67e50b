r37 to r39: pad connections without TopVia2 inside the kit's cells, and the kit's decks around them
=====================================================================================================

A clean checkout of 1ec676c broke the kit's TopVia2 width and space rules (TV2.a, TV2.b) at places such as
(75.620, 2431.620) um, which the sign-off command did not report. The machine had no build folder, so the cause was
found on the ``pdn`` stage of a new build: the pads grid of ``flow/pdn.tcl`` laid a TopVia2 array wherever VDD or
VSS had TopMetal1 under TopMetal2, and that included the inside of the kit's cells, over each of the ten supply bond
pads (35 x 35 cuts) and over each VDD pad's core supply rail. Both cells have their own cuts there. A KLayout count of
that stage's GDS found 1,980 merged TopVia2 shapes that were not 0.9 um squares and 8,260 spacing markers, every one
inside a supply bond pad (1,000) or a VDD pad (980). The sign-off command holds the kit's cells as black boxes.

``flow/pdn.tcl`` now removes every TopVia2 array that overlaps a TopMetal2 pin of its own net on a pad or bond pad
(10 on VDD, 5 on VSS; the log of the ``pdn`` stage says so). The new check ``make kit-drc`` (``flow/kit_drc.py``) runs
the kit's ``run_drc.py``, main deck and extra rules, on the layout around the kit's cells, and its probe
``make kit-drc-probe`` must see it fail on a TopVia2 cut laid half over a VDD pad's own.

r37: layout
-----------

``make gds THREADS=12`` from an empty build folder. It started at 1ec676c and was stopped during ``cts`` once the
cause was known, then started again with the mended ``flow/pdn.tcl``; synthesis and the floorplan were kept, since
their inputs had not changed. The ``pdn`` stage's stamp equals the hash of the stage's inputs at b618612. The stage
figures equal r33's, so the removed vias changed nothing at placement or routing. Kit DRC trials ran beside it on
three cores, so ``route`` and ``eco`` took longer than in r33.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - Hold WNS
     - Note
   * - pdn
     - 25 s
     -
     -
     - 15 TopVia2 arrays removed inside pads and bond pads
   * - place
     - 198 s
     - -0.004
     - -0.602
     - 45,322 cells, 51.7% utilization
   * - cts
     - 382 s
     -
     -
     - 292 hold cells
   * - grt
     - 571 s
     - -0.167
     - +0.103
     - 735 hold cells
   * - route
     - 2668 s
     -
     -
     -
   * - eco
     - 2803 s
     - -0.654
     - +0.074
     - as r33
   * - eco_fix
     - 430 s
     - +0.144
     - +0.074
     - 29 drivers buffered, as r33
   * - gds
     - 469 s
     -
     -
     -

On the final GDS every TopVia2, Via1 to Via4 and TopVia1 shape is a square of its layer's cut size, and no two
TopVia2 cuts are closer than 1.06 um (a KLayout count by hand, not a committed script; the kit DRC check below is
the committed one).

r38: sign-off of r37's build
----------------------------

``make signoff THREADS=10`` at commit 3fa5a8c on r37's build folder, every stage up to date by its stamp. The own
scripts ran ``flow/kit_drc.py`` as committed in 5ae0b1e, whose only change is to hand ``run_drc.py`` absolute paths:
a trial with a relative build folder (``make kit-drc CHECKS_BUILD=build/ownchecks_early``) stopped before any deck
ran, and the check failed on it as it should.

- Sign-off command: ``SIGNOFF OPEN``, 29 checks passed, open only ``routing`` under its ``tool:`` row. The timing,
  electrical, clock, IR and power figures equal r35's on r33's layout: func setup +0.144, +2.079 and +2.455 ns, hold
  +0.123, +0.171 and +0.080 ns; shift and capture setup +0.640 ns, hold +0.122, +0.100 and +0.088 ns; static IR
  1.23% (VDD, 14.8 mV) at 86.96 mW. DRC ran the main deck only (the configuration's ``extra_rules`` was still
  false); LVS passed 27 of 27 items; ``record`` passed 19 of 19.
- Shift IR (``make ir-shift``): 0.42% whole (VDD, 56.2 mW), groups 0 to 3 at 0.81%, 0.27%, 0.70% (VSS) and 0.83%.
- Own scripts: scan shift and capture simulation, reset X check, layout check and its probe, pin list check and its
  probe pass. The kit DRC check (``make kit-drc``, with the twelve RAMs) had not ended when this was landed: the
  extra rules ran on one thread for over 85 minutes on each cut, as they did in a second run of the same check
  beside it (``CHECKS_BUILD=build/ownchecks_early``, 8 threads). The kit DRC probe did not run inside r38 for that
  reason; it ran on its own on r37's GDS (``make kit-drc-probe``, 4 threads, 3 minutes) and passed: 2 counted
  markers (TV2.a and TV2.b) on the bad copy, none on the GDS around the same pad.

r40: the kit DRC check around the pad ring
------------------------------------------

``flow/kit_drc.py`` as committed in 5ae0b1e on r37's GDS with the pads, bond pads, corners and pad-row fillers
alone (``--cells`` without the RAMs, ``--mp 12 --threads 1``), in 9 minutes: ``kit_drc: PASS``, 0 counted markers
around 473 cells. 15,364 markers come from the kit's cells alone (14,112 Pad.kR, the bond pads' own TopVia2 under
their openings; 1,102 Pad.fR where a bond pad meets its pad cell; 150 Pad.d1R) and 7,034 lie within 5 um of the
cut's edge. ``doc/results.rst`` takes its kit DRC row from this run (``make results RESULTS_KIT_DRC=...``).

r39: the command's DRC with the extra rules
-------------------------------------------

``signoff run signoff/overfall.toml --only drc -j 4 --out build/signoff/drc_extra`` on r37's GDS, with
``extra_rules = true`` (committed in 50cd22e): ``drc`` passed 3 of 3 items in 4,473 s. The command notes the kit's
cells as black boxes and leaves out 1,102 markers where a bond pad meets its I/O cell (Pad.fR), as in r38.
