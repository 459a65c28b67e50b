# Overfall-RIE

Overfall-RIE is a printer's raster rotation and imposition engine for one colorant plane. The controller FPGA sends
8-bit contone page tiles over a 16-bit forwarded-clock link. The chip turns each tile by its quarter turn, in
revision B with or without a mirror, composites the pages into the sheet frame, corrects the sheet's skew with a
row, column, row shear rotation and returns 128-pixel sheet swath rows over a second link. It is one flat chip on
IHP SG13G2 at 115 MHz: 98 pads, twelve SRAMs, about 40,000 cells, a notched core, staggered-clock scan in four
groups, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/r23_mirror_route.png" width="420" alt="Routed overfall revision B from run r23: line buffer in the north-west with its 200 um column gap, tile RAMs in the south-west, the notch in the south-east with its routing blockage and no wire">

There are two revisions. Revision A (release 1.0) is the layout of run r20, built from the RTL in `rtl/`. Revision B
(release 1.1) adds tile word 0 bit [12], a mirror of the page column after the quarter turn, so that the FPGA can
place a page in all eight orientations of a square, corrects revision A's fault DR24 (a lost swath end, below) and
reads IDCODE 0x2A5E_A04F. B is a functional ECO on A's final database: its RTL, model and bench are the patches in
`eco/mirror/`, and `make mirror` places and routes only the changed logic, with no cell of A moved.

Both revisions are built by one `make signoff` from a clean checkout. In run r23 (commit ae9d312) each sign-off gives
`SIGNOFF OPEN`, A with 28 checks passed and B with 29 (B adds the frozen check of its ECO), and the only open item
of each is the `tool:` row on bond-pad terminals above Metal5, for which the project's layout check stands in and
passes. The release runs cannot pass with that item: r21 gave A `SIGNOFF FAIL` with 29 checks passed, and r24
(`signoff run signoff/overfall_mirror.toml --release` on r23's build) gave B `SIGNOFF FAIL` with 30 checks passed,
the record and lock among them. **Neither revision is signed off by the command, whose only sign-off is
`SIGNOFF PASS`.** Commits after ae9d312 change no stage input and no configuration key (a clean clone of the
release commit finds every stage of r23's build up to date); they change documents, records, the IR table and
results scripts, and the picture scripts.

## Targets and results

Revision A's figures are r20's, a `make signoff` from an empty build folder at commit f1d1699, and r23 found the same
ones. Revision B's are r23's at commit ae9d312.

| Target | Specification | Revision A (r20, r23) | Revision B (r23) |
|---|---|---|---|
| Bench on RTL and netlists | every run passes | every run on the RTL, the synthesized and the final netlist (24 of 24 gate-level items) | the same with the `mirror` run (24 of 24) |
| Eight orientations (B) | mirror of the page column after the turn, bit-exact | bit [12] ignored | `mirror` run bit-exact on RTL, synthesis and final netlist |
| Throughput | row_cycles x P <= 160 at +45 and -45 degrees | 74 x 2 = 148 | 74 x 2 = 148 |
| Coverage | 90% of lines and branches | 98.7% and 97.6% | 98.7% and 97.6% |
| Mutants | 85% over all modules, 70% in control | 26 of 30 and 19 of 20 by the bench; 29 of 30 with the extra bench | the same |
| Cells | about 30,000 planned, P = 2, ceiling 60,000 | 40,092 after synthesis | 40,012 after synthesis; 43 added by the ECO |
| Routed setup, func and mbist | no negative slack | +0.175 ns slow, +2.014 typical, +2.450 fast | +0.175, +2.011, +2.450 |
| Routed hold, func and mbist | no negative slack | +0.171 ns slow, +0.142 typical, +0.056 fast | +0.176, +0.142, +0.056 |
| Routed setup and hold, shift and capture | no negative slack | setup +0.541 ns; hold +0.209, +0.130, +0.077 | setup +0.541; hold +0.209, +0.129, +0.077 |
| Slew, load and fanout, every mode and corner | within limits, RAM pins to their own | 37 of 37 items; `jtag_tdo` at 8 pF inside its pad's tables | 37 of 37 items |
| Clock slew at typical | 150 ps | 115 ps (`link_ready_reg/CLK`) | 115 ps |
| Static IR, functional workload | under 1.6% | 1.06% (12.8 mV, VSS), 85.5 mW | 1.06% (12.8 mV, VSS), 85.5 mW |
| Static IR, shift, whole and per group | under 1.6% | 0.39% whole (4.7 mV, 55.6 mW), 0.90% worst group (group 0, VDD, 10.8 mV) | 0.39% whole (4.7 mV, 55.6 mW), 0.82% worst group (group 0, VDD, 9.9 mV) |
| Scan chains | 16, lengths within 2% | 410 to 411 flops (0.24%), 12 lockups; flush and capture pass | 411 to 415 (0.97%); flush and capture pass |
| Hold buffers | under 8% of cell area | 1.29% (703 cells) | 1.29% (703 cells) |
| Utilization over the notched core | 53% | 54.4% | 54.4% |
| Die area | at most 9,990,000 um2 | 9,796,900 um2 (3.13 mm square) | the same die |
| ECO against A's database (B) | no start cell moved, caps from the edit list | not an ECO | 0 moved, removed or resized; 43 cells added (at most 45), 133 nets rerouted (at most 150) |
| Pin list | pads in the settings' order, each pin's timing as the constraints give it | pass (r23) | pass (r23) |
| Notch | no cells, straps or signal wires | none; routing blocked on Metal1 to Metal5 | none |
| No unknown control output after reset | none | none (final netlist) | none (final netlist) |
| Antennas, DRC, LVS | clean | clean, clean, clean | clean, clean, clean |

The results by mode and corner are in `doc/results.rst` (A) and `doc/mirror/results.rst` (B), generated from
r23's reports, shift IR runs and own scripts.

## Closed and open

RTL freeze: revision A's RTL is that of commit 566f6f5 and stays as it is. Revision B's RTL is A's with
`eco/mirror/rtl.patch`.

Closed for both revisions (r23 unless named):

- Closure: one `make signoff` from a clean checkout of commit ae9d312 (r23) gives `SIGNOFF OPEN` for both
  `signoff/overfall.toml` and `signoff/overfall_mirror.toml`, each with only its `tool:` row open, and the project's
  own scripts pass on both final databases (scan flush and capture, reset X check, layout check and its probe,
  pin list check and its probe, hold-buffer and utilization figures). Its build folder held r20's build of revision
  A, whose every stage was up to date by content, so A's stages did not run again (r20 built them from an empty
  folder at the same inputs and thread count).
- Timing, electrical, IR, DRC, LVS and antennas are met in every mode and corner for both revisions.
- The pin list's own check now runs in `make signoff-scripts` against the pad settings, the constraints and the
  locked loads, with a probe that must fail (A and B in r23).
- Mutant 0 (an empty position's fields) is proved equivalent at the ports of the sequencer, transposer and
  compositor by k-induction, for A and for B (`tests/equiv/run_equiv.sh`, ten proofs in 2 min).
- The cause of A's ECO round 1 loss is found (`runs/r20_eco_round1.rst`): repair counted antenna diodes against the
  fanout limit and split three nets of the column shear's store address. A's scripts are left as they are.

Closed for revision B:

- The mirror: the bench's `mirror` run (every turn and mirror, odd and empty clips, both directions, two pages
  composited, full link rate) passes bit-exact on the patched RTL, its synthesis and B's final netlist, and A's
  other eleven runs pass unchanged. The twelfth, `resets +seed=2`, runs in the extra bench because the bench takes
  twelve runs at most. equiv against the patched synthesis and rtl against the patched RTL pass.
- The ECO: the register names of A and B are compared before it (six new flops, nine merged pairs listed), the edit
  is checked against the patched synthesis on every register that it touches, and that check fails on the plan
  review's faulty edit. No start cell moved, changed size or went. The ECO added 43 cells and rerouted 133 nets
  against goals of 45 and 150, with one repair round on the edit's own extraction.
- Review findings DR19 to DR25 each have their covering test or run (`doc/design_review.rst`).

Open:

- `overfall:routing:top_layer` and `overfall-mirror:routing:top_layer`, `tool:` rows: the command counts the 80
  signal terminals on their TopMetal2 bond pads as nets above Metal5. The layout check stands in and passes on both
  final databases, and its probe fails a database with a TopMetal1 wire, a terminal off its bond pad and an
  unrouted net. With these rows open the release runs cannot give `SIGNOFF PASS`.
- Revision A has a functional fault (DR24): when a swath's last position holds two page tiles, the next swath is
  written to the wrong half of the line buffer. Release 1.0's bench never sends that case. Revision B corrects it,
  so with `mirror` 0 B's output equals A's except there. The integration notes give the two ways round it on A,
  which follow from the cause and were not simulated.
- Mutant 111 (row shear 1's `ahead_cleared`) is proved equivalent only under one rule of the core, which is not
  proved. Simulation of the twelve runs never broke the rule.
- The setup margin is +0.175 ns in both revisions, and A's functional ECO rounds do not converge in one step (round 1
  takes setup to -0.60 ns). The record proposes two fixes, and neither was tried.
- Revision B departs from its plan in three places, each with its reason: six new flops where the plan counted seven
  (there is no issue register), three new flops on a clock leaf beside their sibling's because those leaves were at
  the fanout limit, and the swath end fix.
- The core is not reset after memory BIST (a plan deviation since release 1.0), and the bench runs a swath after BIST
  without a reset.
- The IR table step of `make ir-shift` could not tell B's group runs apart in r23, since all five carry the name
  `overfall-mirror`, and skipped their window check without failing. It now tells a load by its output folder and
  fails on a folder that names neither. It was run again on r23's reports (B's group shares 95.8% to 99.6%), but
  `make signoff` has not run end to end with it.
- `duplicates` pairs B's repair script with A's ECO script (their timing set-up), flow/clock_groups.tcl with
  flow/test_clock.tcl, and the proof harnesses in `tests/equiv/` with the unit wiring of `rtl/ovf_core.sv` and with
  each other. A's scripts are left as they are so that its stages keep their inputs, and B's were not changed after
  r23.

## Documents

- `doc/specification.rst`: the design, its pixel arithmetic, units, memories and throughput, and revision B
- `doc/interface.rst`: pins, link framing, registers, resets and the TAP, with the eight orientations of revision B
- `doc/test.rst`: test clocking, scan groups, boundary scan and memory BIST
- `doc/constraints.rst`, `doc/crossings.rst`: budgets, exceptions and clock-domain crossings
- `doc/floorplan.rst`, `doc/clocking.rst`: floorplan, power grid and clock trees
- `doc/verification.rst`, `doc/model.rst`: the bench, the model and its cases, the proofs, and revision B's bench
- `doc/design_review.rst`: review findings, their fixes and covering runs (DR19 to DR25 for revision B)
- `doc/integration.rst`: board assumptions, clocks, resets, test access, telling A from B, A's known fault and the
  hand-off views
- `doc/pin_list.txt`, `doc/scan_chains.txt`, `doc/results.rst`: revision A's pin list, chain description and
  results by mode and corner; `doc/mirror/` holds revision B's. Both are generated (`make pin-list`,
  `make scan-chains`, `make results`, `make mirror-handoff`, `make mirror-results`)
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something

## Tools

The project needs the installed `signoff` command, which is the sign-off: only `SIGNOFF PASS` is signed off. The flow
uses Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys, GNU patch and
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. `make place` runs revision A's flow to placement, `make gds` on to
the GDS, `make mirror` revision B's ECO on A's final database, `make views` writes both revisions' hand-off views, and
`make signoff` runs every stage of both revisions, then each revision's full sign-off, shift IR runs
(`make ir-shift`) and own scripts (`make signoff-scripts`), the two revisions side by side. From an empty build
folder it takes about four hours at 8 threads (r20: 2 h 54 min for A alone; r23: 1 h 50 min for B's stages and both
sign-offs with A's stages up to date).

## Test command

    make ci

It runs `signoff run signoff/overfall.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bench
with the RTL's assertions enabled, the flow through placement with its checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the
floorplan check, and for revision B applies the patches (`make mirror-source`) and runs
`signoff run signoff/overfall_mirror.toml --only lock,design,bench` and the patched model's tests.
