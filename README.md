# Overfall-RIE

Overfall-RIE is a printer's raster rotation and imposition engine for one colorant plane. The controller FPGA sends
8-bit contone page tiles over a 16-bit forwarded-clock link. The chip turns each tile by its quarter turn, in
revision B with or without a mirror, composites the pages into the sheet frame, corrects the sheet's skew with a
row, column, row shear rotation and returns 128-pixel sheet swath rows over a second link. It is one flat chip on
IHP SG13G2 at 115 MHz: 98 pads, twelve SRAMs, about 40,000 cells, a notched core, staggered-clock scan in four
groups, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/r29_metal_spares.png" width="420" alt="Revision C1 from run r29: the spare islands in blue, the sixteen spares that the metal-only ECO uses in red and the nets that it connected in green, near the APB registers">

There are four revisions, each with its own build folder and sign-off configuration.

| Revision | Release | What it is | Built by | Configuration |
|---|---|---|---|---|
| A | 1.0 | the layout of run r20, from the RTL in `rtl/` | `make gds` | `signoff/overfall.toml` |
| B | 1.1 | tile word 0 bit [12] mirrors the page column, fault DR24 corrected, IDCODE 0x2A5E_A04F; a functional ECO on A's final database | `make mirror` (`eco/mirror/`) | `signoff/overfall_mirror.toml` |
| C | 1.2 | B with 48 spare-cell islands in its filler space, B's function | `make spare` | `signoff/overfall_spare.toml` |
| C1 | 1.2 | a metal-only ECO on C: IDCODE 0x3A5E_A04F, `REVISION` 0x03, `IRQ_STATUS` bit [2] `BIST_END` | `make metal` (`eco/metal/`) | `signoff/overfall_metal.toml` |

`make signoff` builds and judges all four from a clean checkout. Run r30, a clean checkout of commit cf516cf,
gave `SIGNOFF OPEN` for each of A, B, C and C1, and the project's own scripts and the shift IR table passed on all
four. In each `SIGNOFF OPEN` the only open item is the `tool:` row on bond-pad terminals above Metal5, for which the
project's layout check stands in and passes. The release runs cannot pass with that item: r21 gave A `SIGNOFF FAIL`
with 29 checks passed, r24 gave B the same with 30, and r31 (`signoff run signoff/overfall_metal.toml --release` on
r30's C1) gave `SIGNOFF FAIL` with 30 passed and only routing's top_layer failing. **No revision is signed off by the command, whose only sign-off is `SIGNOFF PASS`.**
Earlier runs r27 to r29 found and confirmed the fix of C1's two unconnected tie cells. Commits after cf516cf change
no stage input and no configuration key.

## Targets and results

Every figure is r30's, a `make signoff` from a clean checkout of commit cf516cf. A's and B's equal r20's and
r23's, C's r27's and C1's r29's. The bench was strengthened after that run (r32); the bench rows are for the bench
of cf516cf.

| Target | Specification | A (r30) | B (r30) | C (r30) | C1 (r30) |
|---|---|---|---|---|---|
| Bench on RTL and netlists | every run passes | every run on the RTL, the synthesized and the final netlist (24 of 24 gate-level items) | the same with the `mirror` run | B's bench on B's synthesis and C's final netlist (24 of 24) | C1's bench on its RTL, synthesis and final netlist (24 of 24) |
| Eight orientations | B on: mirror of the page column after the turn, bit-exact | bit [12] ignored | `mirror` run bit-exact | as B | as B |
| IDCODE, `REVISION`, `BIST_END` | C1: 0x3A5E_A04F, 0x03, `IRQ_STATUS` bit [2] | 0x1A5E_A04F, 0x01, none | 0x2A5E_A04F, 0x01, none | as B | `tap`, `registers`, `mbist` and `resets` pass; four runs fail on B's RTL |
| Throughput | row_cycles x P <= 160 at +45 and -45 degrees | 74 x 2 = 148 | 148 | 148 | 148 |
| Coverage | 90% of lines and branches | 98.7% and 97.6% | 98.7% and 97.6% | as B | 99.0% and 97.8% |
| Mutants | 85% over all modules, 70% in control | 26 of 30 and 19 of 20 by the bench; 29 of 30 with the extra bench | the same | as B | 29 of 30 and 19 of 20 |
| Cells | about 30,000 planned, P = 2, ceiling 60,000 | 40,092 after synthesis | 40,012; 43 added by the ECO | B's and 1008 spares (912 as the frozen check counts, without diodes) | 40,038 after synthesis; 16 spares used, none added |
| Routed setup, func and mbist (slow, typical, fast) | no negative slack | +0.175, +2.014, +2.450 ns | +0.175, +2.011, +2.450 | +0.173, +2.011, +2.450 | +0.173, +2.010, +2.450 |
| Routed hold, func and mbist | no negative slack | +0.171, +0.142, +0.056 ns | +0.176, +0.142, +0.056 | +0.177, +0.141, +0.055 | +0.178, +0.141, +0.055 |
| Routed setup and hold, shift and capture | no negative slack | setup +0.541 ns; hold +0.209, +0.130, +0.077 | setup +0.541; hold +0.209, +0.129, +0.077 | setup +0.539; hold +0.201, +0.125, +0.074 | setup +0.539; hold +0.202, +0.125, +0.075 |
| Slew, load and fanout, every mode and corner | within limits, RAM pins to their own | 37 of 37 items; `jtag_tdo` at 8 pF inside its pad's tables | 37 of 37 | 37 of 37 | 37 of 37 |
| Static IR, functional workload | under 1.6% | 1.06% (12.8 mV, VSS), 85.5 mW | 1.06%, 85.5 mW | 1.06%, 85.5 mW | 1.06%, 85.5 mW |
| Static IR, shift, whole and worst group | under 1.6% | 0.39% whole (55.6 mW), 0.90% group 0 | 0.39%, 0.82% group 0 | 0.39%, 0.82% group 0 | 0.39%, 0.82% group 0 |
| Scan chains | 16, lengths within 2% | 410 to 411 flops (0.24%); flush and capture pass | 411 to 415 (0.97%); pass | 411 to 415, 96 spare flops on no chain; pass | 411 to 415 (chain 12: 414 with the three new flops); pass |
| Hold buffers | under 8% of cell area | 1.29% (703 cells) | 1.29% | 1.27% | 1.27% |
| Utilization over the notched core | 53% (C: the stage stops above 55%) | 54.4% | 54.4% | 54.8% (54.77%) | 54.8% |
| Die area | at most 9,990,000 um2 | 9,796,900 um2 (3.13 mm square) | the same die | the same die | the same die |
| Frozen against the revision before | no start cell moved; goals from the edit's record | not an ECO | 0 moved, removed or resized; 43 added (at most 45), 133 nets (at most 150) | netlist, logic and clock tree pass with `spare_*` excepted; 912 added, 0 moved, removed or resized, 549 nets (at most 600) | base layers pass; 0 added, removed, moved or resized; 64 nets (at most 94) |
| Pin list | pads in the settings' order, each pin's timing as the constraints give it | pass | pass | pass | pass |
| Notch | no cells, straps or signal wires | none | none | none | none |
| No unknown control output after reset | none | none | none | none | none |
| Antennas, DRC, LVS | clean | clean | clean | clean | clean |

The results by mode and corner are in `doc/results.rst` (A), `doc/mirror/results.rst` (B), `doc/spare/results.rst`
(C) and `doc/metal/results.rst` (C1), each generated from its run's reports, shift IR runs and own scripts. C1's
worst paths are excerpted in `runs/r29.rst` (unchanged in r30), and its used spares and new wires are pictured in
`runs/r29_metal_spares.png`. C's islands are in
`runs/r25_islands.png`, and C's and C1's routed layouts in `runs/r27_spare_route.png` and `runs/r29_metal_route.png`.

## Closed and open

RTL freeze: revision A's RTL is that of commit 566f6f5 and stays as it is. Revision B's RTL is A's with
`eco/mirror/rtl.patch`, C's is B's, and C1's is B's with `eco/metal/rtl.patch`. `rtl/`, `eco/mirror/` and the
scripts of A's and B's stages kept their content in release 1.2, so every stage of A and B stayed up to date.

Closed for every revision (r30 unless named):

- Closure: one `make signoff` from a clean checkout of commit cf516cf (r30, 2 h 10 min at THREADS=16) gives
  `SIGNOFF OPEN` for A (28 checks passed), B (29), C (29) and C1 (29), each with only its `tool:` row open, and the
  own scripts pass on the four final databases (scan flush and capture, reset X check, layout check and its probe,
  pin list check and its probe, hold-buffer and utilization figures). Its build folder held the working build,
  whose every stage was up to date by content. B's, C's and C1's frozen checks pass, C1's with base layers.
- Timing, electrical, IR, DRC, LVS and antennas are met in every mode and corner for all four revisions.
- The IR table of `make ir-shift` runs inside `make signoff` and tells each revision's group runs apart by folder.
- Mutant 0 is proved equivalent by k-induction for A and B, and the clearance rule behind mutant 111 is proved for
  row shear 1 and its clearance unit under a stated segment condition (`tests/equiv/run_equiv.sh`, twelve proofs in
  90 s).
- The +0.175 ns setup path (settings[163] to the column shear's stage5_distance[17]) is a single-cycle path that is
  exercised only at a swath start. A two-cycle multicycle would raise the worst setup slack to +0.216 ns only, so
  none is set and nothing in A or B changed (`doc/constraints.rst`, "Settings paths").

Closed for revision C:

- 48 islands on a 240 um grid, each the recipe of 21 cells (two `sg13g2_sdfrbpq_1`, two `sg13g2_nand2_1`, two
  `sg13g2_nor2_1`, `sg13g2_inv_2`, `sg13g2_a22oi_1`, `sg13g2_mux2_1`, `sg13g2_xor2_1`, two `sg13g2_buf_4`, two
  `sg13g2_dlygate4sd3_1`, two open `sg13g2_antennanp`, four `sg13g2_tielo`, one `sg13g2_tiehi`), named
  `spare_<row>_<column>_<kind><n>`. 1008 cells and 15,154 um2, utilization 54.43% to 54.77% (the stage stops above
  55%). Every input is tied by its island's ties, at most eight loads a tie net, and the spare flops are in no chain.
- No cell of B moved, changed or went: C's frozen check passes netlist, logic and clock tree with `spare_*` excepted,
  and its goals (912 cells added as the check counts them, without diodes; 0 moved, removed or resized; nets
  rerouted within 600).
- A metal-only ECO on C may use only the spare cells of the islands and their tie cells. The recipe and the island
  map are in `doc/integration.rst` ("Spare cells") and `doc/spare/islands.txt`.

Closed for revision C1:

- Function: IDCODE 0x3A5E_A04F, `REVISION` 0x03, `IRQ_STATUS` bit [2] `BIST_END` with `IRQ_ENABLE` bit [2] and
  `irq`, with the outcome at the edges given in the interface document. The bench covers the change inside its
  twelve runs (`mbist`, `resets`, `registers`, `tap`) and fails on B's RTL in four of them. equiv against the C1
  copy's synthesis and rtl against its RTL pass, and the bench passes on the synthesis and the final netlist.
- Layout: only metal and vias changed. The edit (`flow/metal.tcl`) uses 16 spares of four islands and records every
  reconnection with its reason (`doc/metal/edits.txt`). Its report stage reads every mode at both corners on the
  edit's own extraction and stops on a violation; no repair and no diode insertion runs. C1's frozen check keeps
  ports, pins, pin order, outline, placement and base layers, and its goals hold cells added, removed, moved and
  resized at zero.
- The three new flops are spare flops near the APB registers on `apb_pclk` leaves with room, reset by the APB reset,
  in chain 12 of the APB registers' group (411 to 414 flops, chains 411 to 415, 0.97%). The chain description is
  regenerated (`doc/metal/scan_chains.txt`).
- Review findings DR26 to DR30 each have their covering test or run (`doc/design_review.rst`).

Open:

- `tool:` rows `overfall:routing:top_layer`, `overfall-mirror:…`, `overfall-spare:…` and `overfall-metal:…`: the
  command (signoff 1.6d, tried again on C and C1 and once more on A with routing alone) counts the 80 signal terminals on their TopMetal2 bond pads as nets
  above Metal5. The layout check stands in and passes on all four final databases, and its probe fails a database
  with a TopMetal1 wire, a terminal off its bond pad and an unrouted net. With these rows open the release runs
  cannot give `SIGNOFF PASS`.
- The frozen check counts a cell with no signal connection as removed, though base_layers finds it in place. C1's
  edit therefore keeps every tie net loaded (it moves one input of a free spare onto a tie net that would be left
  empty); r27's and r28's C1 had two such tie cells.
- DR31 (every revision): a swath can end before its input has all been read when its last bands are read by no
  output, with or without a pause of the input link, so the integration notes' rule of no pause within a swath does
  not avoid it. Not fixed. The bench holds it as failing checks in its `turns`, `workload_negative` and
  `backpressure` runs, and three further faults of the RTL in `rtl/` in its `registers` (a lost `SWATH_DONE` when
  two swath ends are one `clk_core` cycle apart), `overwrite` (the line buffer stalls for good at `COLUMN_STEP` 0.75
  in a swath of 8 bands) and `residues` runs (the column shear's row walk across the 16-bit wrap). These six runs
  fail on the RTL in `rtl/`, as the verification plan gives under "Revision D bench".
- Mutant 111 stays a listed miss: its clearance rule is false in the core because of DR31, so it cannot be proved
  there, and the design fails in the same way with or without the mutant.
- A second mutant draw (`--seed 2`) on C1's copy missed the bars (23 of 30, 13 of 20 in control). The bench's new
  checks (r32, after the release) catch six of its survivors, and the draw now gives 28 of 30 and 14 of 20, which
  meets the control bar with no margin. The eight left are explained in the verification plan ("Revision C1
  bench"). 7 differs only in a transfer that the APB protocol does not allow, 21 needs fault DR31, and 92, 95, 99,
  103, 108 and 112 were not shown at the pins.
- The bench gained checks after release 1.2 (r32). They passed on the RTL of A, B and C1, at gate level on all
  four revisions' netlists of r30 and in the mutants checks, but no full sign-off or release run has used the new
  bench: r30's and r31's verdicts are for the bench of commit cf516cf.
- Revision A keeps fault DR24 (corrected in B, C and C1). Revision B's plan deviations stand as in release 1.1.
- Three islands (3_0, 3_2 and 4_2, in the dense rows between the line buffer and the swath RAMs) have flops 20.4 to
  34.8 um from their grid point, beyond the plan's 20 um, since B's cells leave no gap for a flop nearer.
- The setup margin is +0.175 ns (+0.173 on C and C1), and A's functional ECO rounds do not converge in one step.
- The core is not reset after memory BIST (a plan deviation since release 1.0).
- `duplicates` pairs C1's edit script with B's (the lookup procedures), C's stage with B's commit step (placement
  and rerouting), the new proof harness with the other harnesses and the unit wiring, and, as before, B's repair
  with A's ECO script and flow/clock_groups.tcl with flow/test_clock.tcl. The kit's simulation model list stands
  in four test scripts. B's and A's scripts keep their content so
  that their stages stay up to date.

## Documents

- `doc/specification.rst`: the design, its pixel arithmetic, units, memories and throughput, and revisions B, C and C1
- `doc/interface.rst`: pins, link framing, registers (with C1's `BIST_END` and `REVISION`), resets and the TAP
- `doc/test.rst`: test clocking, scan groups, boundary scan and memory BIST
- `doc/constraints.rst`, `doc/crossings.rst`: budgets, exceptions, the settings paths and clock-domain crossings
- `doc/floorplan.rst`, `doc/clocking.rst`: floorplan, power grid and clock trees
- `doc/verification.rst`, `doc/model.rst`: the bench, the model and its cases, the proofs, and B's and C1's benches
- `doc/design_review.rst`: review findings, their fixes and covering runs (DR19 to DR25 for B, DR26 to DR31 for C
  and C1)
- `doc/integration.rst`: board assumptions, clocks, resets, test access, telling the revisions apart, the known
  faults DR24 and DR31, the spare-cell recipe and the hand-off views
- `doc/pin_list.txt`, `doc/scan_chains.txt`, `doc/results.rst`: revision A's pin list, chain description and
  results by mode and corner; `doc/mirror/`, `doc/spare/` and `doc/metal/` hold B's, C's and C1's, with C's island
  map (`doc/spare/islands.txt`) and C1's edit record (`doc/metal/edits.txt`). All are generated (`make pin-list`,
  `make scan-chains`, `make results`, and `make mirror-handoff`, `spare-handoff`, `metal-handoff` with the
  matching `-results` targets)
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something

## Tools

The project needs the installed `signoff` command, which is the sign-off: only `SIGNOFF PASS` is signed off. The flow
uses Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys, GNU patch and
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. `make place` runs revision A's flow to placement, `make gds` on to
the GDS, `make mirror` revision B's ECO on A's final database, `make spare` C's islands on B's, `make metal` C1's
metal-only ECO on C's, `make views` writes the four revisions' hand-off views, and `make signoff` runs every stage of
the four, then each revision's full sign-off, shift IR runs (`make ir-shift`) and own scripts
(`make signoff-scripts`), A with B and then C with C1. With every stage up to date it takes 2 h 10 min at
THREADS=16 (r27 and r30). From an empty build folder add A's stages (r20: 2 h 54 min for A alone at 8 threads)
and B's, C's and C1's (C's took 11 minutes and C1's 13 after its synthesis, at 8 threads in r25).

## Test command

    make ci

It runs `signoff run signoff/overfall.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bench
with the RTL's assertions enabled, the flow through placement with its checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the
floorplan check, for revision B applies the patches (`make mirror-source`) and runs
`signoff run signoff/overfall_mirror.toml --only lock,design,bench` and the patched model's tests, and for revision
C1 applies its patches on B's copy (`make metal-source`) and runs `signoff run signoff/overfall_metal.toml --only
lock,design,bench`. Revision C has B's function and bench.
