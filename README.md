# Overfall-RIE

Overfall-RIE is a printer's raster rotation and imposition engine for one colorant plane. The controller FPGA sends
8-bit contone page tiles over a 16-bit forwarded-clock link. The chip turns each tile by its quarter turn, with or
without a mirror, composites the pages into the sheet frame, corrects the sheet's skew with a row, column, row shear
rotation and returns 128-pixel sheet swath rows over a second link. It is one flat chip on IHP SG13G2 at 115 MHz:
98 pads, twelve SRAMs, about 40,000 cells after synthesis, a notched core, staggered-clock scan in four groups,
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/r37_final.png" width="420" alt="Revision D's final layout from run r37: cell outlines, the Metal5 and top-metal grid, and the notch kept free in the south-east corner">

This tree builds revision D. Revisions A to C1 are the releases before it, and their stages and patches stay in the
tree (`eco/`, `flow/mirror.mk`, `flow/spare.mk`, `flow/metal.mk` and their scripts), outside the build and CI. They
build and are judged at commit 09214f1.

| Revision | Release | What it is | Built by | Configuration |
|---|---|---|---|---|
| A | 1.0 | the first layout (run r20), RTL of commit 566f6f5 | `make gds` at 09214f1 | `signoff/overfall.toml` at 09214f1 |
| B | 1.1 | tile word 0 bit [12] mirrors the page column, fault DR24 corrected, IDCODE 0x2A5E_A04F; a functional ECO on A | `make mirror` at 09214f1 | `signoff/overfall_mirror.toml` |
| C | 1.2 | B with 48 spare-cell islands in its filler space | `make spare` at 09214f1 | `signoff/overfall_spare.toml` |
| C1 | 1.2 | a metal-only ECO on C: IDCODE 0x3A5E_A04F, `REVISION` 0x03, `IRQ_STATUS` bit [2] `BIST_END` | `make metal` at 09214f1 | `signoff/overfall_metal.toml` |
| D | 1.3 | C1's function with faults DR31 to DR34 mended, IDCODE 0x4A5E_A04F, `REVISION` 0x04; a new layout from `rtl/`, with no spare islands | `make gds` | `signoff/overfall.toml` |

`make signoff` builds revision D from a clean checkout and judges it. Run r37 laid it out from an empty build folder
(`make gds` at commit b618612, whose pad connections lay no TopVia2 inside the kit's cells), and run r38 was the
`make signoff` of that build at commit 3fa5a8c: the sign-off command, the shift IR runs and the own scripts, whose
new kit DRC check over the RAMs had not ended when this was landed; run r40 ran that check around the pad ring and
found nothing. r38's sign-off command gives `SIGNOFF OPEN` with 29 checks passed, and its one open item
is the `tool:` row on bond-pad terminals above Metal5, for which the project's layout check stands in and passes.
Run r39 ran the command's DRC alone on the same GDS with the kit's extra rules (`sg13g2_maximal.drc`), which the
configuration now turns on. **No revision is signed off by the command, whose only sign-off is `SIGNOFF PASS`.**

## Targets and results

Revision D's figures are from r38 (`make signoff` at commit 3fa5a8c on r37's build), r39 (DRC with the extra
rules on the same GDS) and r40 (the kit DRC check around the pad ring on the same GDS). Revision C1's are from r30 (commit cf516cf), as in release 1.2. A's, B's and C's are in
`runs/r30.rst`, in B's and C's results notes and in A's `doc/results.rst` at commit 09214f1.

| Target | Specification | D (r38, r39) | C1 (r30) |
|---|---|---|---|
| Bench on RTL and netlists | every run passes | the twelve runs on the RTL, the synthesized and the final netlist (19 of 19 items, gatesim 24 of 24) | 19 of 19, gatesim 24 of 24 |
| Faults DR31 to DR34 | swath end after its own input, every swath end in `SWATH_DONE`, no hang in the operating range, row walk across the 16-bit wrap | mended; six bench checks pass, each seen failing on C1's RTL | present |
| IDCODE, `REVISION` | D: 0x4A5E_A04F, 0x04 | `tap` and `registers` pass | 0x3A5E_A04F, 0x03 |
| Throughput | row_cycles x P <= 160 at +45 and -45 degrees | 74 x 2 = 148 | 148 |
| Coverage | 90% of lines and branches | 99.0% and 97.1% | 99.0% and 97.8% |
| Mutants | 85% over all modules, 70% in control | 86.7% and 95.0%; survivors 0 (proved equivalent) and 111 | 29 of 30 and 19 of 20 |
| Cells | about 30,000 planned, P = 2, ceiling 60,000 | 40,280 after synthesis | 40,038 |
| Routed setup, func and mbist (slow, typical, fast) | no negative slack | +0.144, +2.079, +2.455 ns | +0.173, +2.010, +2.450 |
| Routed hold, func and mbist | no negative slack | +0.123, +0.171, +0.080 ns | +0.178, +0.141, +0.055 |
| Routed setup and hold, shift and capture | no negative slack | setup +0.640 ns; hold +0.122, +0.100, +0.088 | setup +0.539; hold +0.202, +0.125, +0.075 |
| Port registers within 500 ps of their clock's mean | every mode and corner | 44 of 44 items | pass |
| Slew, load and fanout, every mode and corner | within limits, RAM pins to their own | 37 of 37 items | 37 of 37 |
| Static IR, functional workload | under 1.6% | 1.23% (14.8 mV, VDD), 87.0 mW | 1.06%, 85.5 mW |
| Static IR, shift, whole and worst group | under 1.6% | 0.42% whole (56.2 mW), 0.83% group 3 | 0.39%, 0.82% group 0 |
| Scan chains | 16, lengths within 2% | 411 to 412 flops (0.24%); flush and capture pass | 411 to 415; pass |
| Hold buffers | under 8% of cell area | 1.37% (744 cells) | 1.27% |
| Utilization over the notched core | 53% | 54.4% | 54.8% |
| Die area | at most 9,990,000 um2 | 9,796,900 um2 (3.13 mm square) | the same die |
| Pin list | pads in the settings' order, each pin's timing as the constraints give it | pass | pass |
| Notch | no cells, straps or signal wires | none | none |
| No unknown control output after reset | none | none | none |
| Antennas, DRC, LVS | clean | clean; DRC with the kit's extra rules too (r39) | clean |
| The kit's decks around the kit's cells (own check) | no marker | 0 around the pad ring (r40); the RAMs' windows not finished | not run |

The results by mode and corner are in `doc/results.rst`, generated from r38's reports, shift IR runs and own
scripts, with the kit DRC row from r40. Release 1.2's notes stay in `doc/mirror/`, `doc/spare/` and `doc/metal/` (B, C and C1, run r30). The
layout picture is `runs/r37_final.png`. `runs/r33.rst` gives the ECO rounds and the last stage (r37 repeats them to
the same figures), `runs/r34.rst` the sign-off runs r34 and r35 of r33's layout, and `runs/r37.rst` the runs r37 to
r39 and the kit DRC check.

## Closed and open

Closed for revision D:

- The pad connections lay no TopVia2 over the kit's own cuts. `flow/pdn.tcl` removes every TopVia2 array that
  overlaps a TopMetal2 pin of its own net on a pad or bond pad (15 in r37: the ten supply bond pads and the five VDD
  pads' core supply rails), where the bars meet those pins on TopMetal2 and the cells join their own metals. On r37's
  GDS the kit's decks count no marker around the kit's cells (`flow/kit_drc.py` on the 473 pads, bond pads,
  corners and pad-row fillers, r40: 0 counted markers; the run with the twelve RAMs as well had not ended when this
  was landed). LVS, DRC and the IR runs pass on the new grid (r38).
- The sign-off command holds the kit's pads, bond pads, corners, pad-row fillers and RAMs as black boxes. The new
  own check `make kit-drc` (`flow/kit_drc.py`) cuts them out of the GDS with 20 um of the layout around them and runs
  the kit's `run_drc.py` (the main deck, the extra rules of `sg13g2_maximal.drc`, off-grid and angle rules) on the
  cut and on a cut of the kit's cells alone; its probe (`make kit-drc-probe`) fails a GDS with one TopVia2 cut laid
  half over a VDD pad's own and passes the GDS around the same pad. Both run in `make signoff-scripts`.
- The sign-off configuration turns on the kit's extra rules in the command's DRC (`extra_rules = true`), which a
  design of over 10,000 cells otherwise leaves out. r39 ran the command's DRC alone with them on r37's GDS: 3 of 3
  items passed in 4,473 s.
- The four functional faults of revisions A to C1 that the design review lists as DR31 to DR34 are mended in the
  RTL, each at its cause, and each has a bench check that fails on C1's RTL and passes on D's (the verification plan, "Revision D bench"):
  - DR31: a swath ends only once its last output word is in the output FIFO and its own input has gone through row
    shear 1 and the column shear has closed it, with or without a pause of the input link (`turns`,
    `workload_negative` and `backpressure` runs).
  - DR32: swath ends reach `SWATH_DONE` through a toggle with an acknowledge, so two ends a cycle apart both count
    (`registers`).
  - DR33: a commit of more than four bands with `COLUMN_STEP` outside -0.71875 to 0.71875 is rejected, and the
    specification's operating range says so (`overwrite`). Sets inside the range, every rotation within 45 degrees
    among them, run to the end.
  - DR34: the pair's low row is told by the sign of the 16-bit row difference, so the row walk and its assertion hold
    across the wrap (`residues`, with assertions in `tests/run_assertions.sh`).
- Closure: r33's functional ECO rounds left one endpoint of the ready loop at -0.65 ns behind `sg13g2_nand3_1` gates
  driving 290 um wires, and the new stage `eco_fix` buffers every slow driver on a path with under 0.30 ns of slack
  (29 buffers, +0.144 ns). Timing, electrical, IR, DRC, LVS and antennas are met in every mode and corner.
- The unit benches in `tests/unit/` and the proofs of `tests/equiv/run_equiv.sh` (ten proofs in about 90 s) pass on
  D's RTL. Mutant 0 is proved equivalent by `empty_fields_induction`. The two proofs of revision B's patched copy
  run at commit 09214f1.
- The +0.144 ns path is the column pass's ready loop (`stage6_pair` to `ready_held`), a single-cycle path.
- Hand-off views of D are written by `make views-only` on r37's final database. The pin list is unchanged and the
  chain description is written again (`doc/scan_chains.txt`).
- The documents were corrected where they said something that the design does not do: `BIST_END`'s edge, the edge at
  which an APB transfer acts, a transfer held through `apb_presetn`, the TAP after `jtag_trst_n`, `SWATH_DONE`'s
  meaning, the read reach figures, the operating range's last row and the power grid as built.

Open:

- `tool:` row `overfall:routing:top_layer`: the command (signoff 1.6d, tried again on D's layouts in r34, r35 and r38)
  counts the 80 signal terminals on their TopMetal2 bond pads as nets above Metal5. The layout check stands in and
  passes on D's final database, and its probe fails a database with a TopMetal1 wire, a terminal off its bond pad and
  an unrouted net. With this row open a release run cannot give `SIGNOFF PASS`, and no `--release` run was made of D.
- DR33 is mended by refusing the sets that would hang the line buffer, not by running them: a swath of more than four
  bands at `COLUMN_STEP` 0.75 is rejected rather than processed. A 128-line buffer cannot hold the rows that such a
  swath reads at once, so running it would take a larger buffer or a reordering of the band's positions.
- Mutant 111 stays a listed miss. Its clearance rule was false in the cores of A to C1 because of DR31; whether it can
  now be proved in D's core has not been checked.
- The second mutant draw (`signoff run signoff/overfall.toml --only mutants --seed 2`, r36) gives 93.3% over all
  modules and 70.0% in control on D's RTL, which meets the control bar with no margin. Survivors 7 (a transfer that
  the APB protocol does not allow) and 92, 95, 99, 103 and 108 (not shown at the pins) are those of C1's draw.
  Survivor 21 (the rotation unit's `empty` stuck at 1) and the new survivor 109 (`input_open` inverted) are left
  without a test: row shear 1 stays active from a swath's first beat to its last and the column shear from its first
  write until it closes the swath, so in every case that we traced `input_busy` already holds the swath end that
  `input_open` also holds, and the rotation unit is empty whenever the sequencer is idle. Neither redundancy is proved,
  and the flag stays in the design.
- Revision D has no spare-cell islands, since it is a new layout and C's islands were placed on C's database. The
  spare stage runs at commit 09214f1.
- The setup margin is +0.144 ns, and the functional ECO rounds do not converge on their own: each reroute put the
  miss back at the ready loop (r33).
- The kit DRC check sees only its windows, 20 um round each of the kit's cells. A marker within 5 um of a window's
  edge is listed and not counted, since the cut slices shapes there, so a rule with a longer reach could be broken
  by a sliced shape unseen. Markers that the kit's cells give on their own, in the same places (Pad.fR where a bond
  pad meets its pad cell, Pad.kR for the bond pad's own TopVia2 under its opening, Pad.d1R), are listed, not counted.
  Around the pad ring alone it took 9 minutes with 12 deck runs side by side (r40). With the twelve RAMs, as `make
  kit-drc` runs it, the extra rules ran for over 85 minutes on one thread on each cut of r37's GDS, and neither that
  run nor the one inside r38's `make signoff` had ended when this was landed, so the RAMs' windows have no result yet. In a trial with 15 threads the extra-rules deck ended its run and then crashed on exit (KLayout 0.30.8, in
  the deep shape store's destructor), which the check counts as a failure; on one thread it has ended every time.
- Findings from checking the documents, not mended here: a swath with no served band, such as
  `settings_for_swath(-30, 3726, 8, centre=(4290, 8))`, gets column bases whose reads lie 3,782 to 3,790 columns from
  their window start, outside the operating range, against the specification's statement that every rotation within
  45 degrees lies inside it. For the operating range's last row, the lower end of its set of output rows is not
  bounded where a segment has no read inside row y - 129's window. The interface's "by the fourth rising edge"
  after `apb_presetn` and "two rising `jtag_tck` edges" after `jtag_trst_n` hold for a reset release that meets the
  synchronizer's timing, and a release close to a clock edge can take one edge more.
- The core is not reset after memory BIST (a plan deviation since release 1.0).
- `duplicates` pairs the set-up of `flow/eco_fix.tcl` with those of `flow/eco.tcl`, `flow/global_route.tcl` and
  `flow/mirror_repair.tcl`, and, as before, B's repair with A's ECO script, C1's edit script with B's and
  `flow/clock_groups.tcl` with `flow/test_clock.tcl`. The kit's simulation model list stands in four test scripts.

## Documents

- `doc/specification.rst`: the design, its pixel arithmetic, units, memories, throughput, operating range and the
  revisions
- `doc/interface.rst`: pins, link framing, registers, settings commit, resets and the TAP
- `doc/test.rst`: test clocking, scan groups, boundary scan and memory BIST
- `doc/constraints.rst`, `doc/crossings.rst`: budgets, exceptions, the settings paths and clock-domain crossings
- `doc/floorplan.rst`, `doc/clocking.rst`: floorplan, power grid and clock trees
- `doc/verification.rst`, `doc/model.rst`: the bench, the model and its cases, the proofs and revision D's checks
- `doc/design_review.rst`: review findings, their fixes and covering runs (DR31 to DR34 for revision D)
- `doc/integration.rst`: board assumptions, clocks, resets, test access, telling the revisions apart, fault DR24 of
  revision A, the spare-cell recipe of revision C and the hand-off views
- `doc/pin_list.txt`, `doc/scan_chains.txt`, `doc/results.rst`: revision D's pin list, chain description and results
  by mode and corner, generated by `make pin-list`, `make scan-chains` and `make results`. `doc/mirror/`,
  `doc/spare/` and `doc/metal/` hold release 1.2's files of B, C and C1
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something

## Tools

The project needs the installed `signoff` command, which is the sign-off: only `SIGNOFF PASS` is signed off. The flow
uses Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys and Python 3, and the
IHP SG13G2 kit in `$PDK_ROOT`. `make place` runs the flow to placement, `make gds` on to the GDS, `make views` writes
the hand-off views, and `make signoff` runs every stage, then the sign-off command, the shift IR runs
(`make ir-shift`) and the own scripts (`make signoff-scripts`). From an empty build folder `make gds` took about 1 h 36 min
at 12 threads in r33 (with `eco_fix` as committed). In r38 at 10 threads the sign-off command took 44 minutes and
the shift IR runs 41, and the own scripts had run for an hour and a half when this was landed, the kit DRC check's
run over the RAMs still going. The command's DRC with the kit's extra rules took 75 minutes on its own (r39).

## Test command

    make ci

It runs `signoff run signoff/overfall.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bench
with the RTL's assertions enabled, the flow through placement with its checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the
floorplan check.
