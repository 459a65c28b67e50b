# Overfall-RIE

Overfall-RIE is a printer's raster rotation and imposition engine for one colorant plane. The controller FPGA sends
8-bit contone page tiles over a 16-bit forwarded-clock link. The chip turns each tile by its quarter turn,
composites the pages into the sheet frame, corrects the sheet's skew with a row, column, row shear rotation and
returns 128-pixel sheet swath rows over a second link. It is one flat chip on IHP SG13G2 at 115 MHz: 98 pads, twelve
SRAMs, about 40,000 cells, a notched core, staggered-clock scan in four groups, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/r20_route.png" width="420" alt="Routed overfall from run r20: line buffer in the north-west with its 200 um column gap, tile RAMs in the south-west, the notch in the south-east with its routing blockage and no wire">

Release 1.0 is the layout of run r20, a `make signoff` at 8 threads from a clean checkout of commit f1d1699 on the
frozen RTL (commit 566f6f5). Its sign-off gives `SIGNOFF OPEN` with 28 checks passed and one open item, the
`tool:` row on bond-pad terminals above Metal5, for which the project's layout check stands in and passes. The
release run r21 (`signoff run signoff/overfall.toml --release` on r20's build, in a checkout of commit e069ba3,
whose stage inputs are those of f1d1699) gives `SIGNOFF FAIL` with 29 checks passed, since a release takes no
pending row and that item fails there. **The design is not signed off by the command, whose only sign-off is
`SIGNOFF PASS`.**

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL and netlists | every run passes | every run passes on the RTL, the synthesized and the final netlist (24 of 24 gate-level items) | r20 (f1d1699) sign-off |
| Throughput | row_cycles x P <= 160 at +45 and -45 degrees | 74 x 2 = 148 at both signs | r20 (f1d1699) sign-off, bench |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | r20 (f1d1699) sign-off |
| Mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%) and 19 of 20 (95%) by the bench; 29 of 30 (96.7%) with the extra bench's `scan_hold` run, which a release does not count | r20 (f1d1699) and r21 (e069ba3) sign-off; `make ci` at 82080b6 with the extra bench |
| Cells | about 30,000 planned, P = 2, ceiling 60,000 | 40,092 after synthesis, 55,023 placed cells in sign-off's count | r20 (f1d1699) |
| Routed setup, func and mbist | no negative slack | +0.175 ns slow, +2.014 typical, +2.450 fast | r20 (f1d1699) sign-off |
| Routed hold, func and mbist | no negative slack | +0.171 ns slow, +0.142 typical, +0.056 fast | r20 (f1d1699) sign-off |
| Routed setup and hold, shift and capture | no negative slack | setup +0.541 ns slow; hold +0.209 slow, +0.129 typical, +0.077 fast | r20 (f1d1699) sign-off |
| Slew, load and fanout, every mode and corner | within limits, RAM pins to their own | pass, 37 of 37 items; `jtag_tdo` at 8 pF inside its pad's tables | r20 (f1d1699) sign-off |
| Clock slew at typical | 150 ps | 115 ps worst (`link_ready_reg/CLK`) | r20 (f1d1699) sign-off |
| Static IR, functional workload | under 1.6% | 1.06% (12.8 mV, VSS), 85.5 mW | r20 (f1d1699) sign-off |
| Static IR, shift, whole and per group | under 1.6% | 0.39% whole (4.7 mV, 55.6 mW), 0.90% worst group (group 0, VDD, 10.8 mV) | r20 (f1d1699), `make ir-shift` |
| Scan chains | 16, lengths within 2% | 16 of 410 to 411 flops (0.24%), 12 lockups; flush and capture pass on the final netlist | r20 (f1d1699), `make signoff-scripts` |
| Hold buffers | under 8% of cell area | 1.29% (703 cells) | r20 (f1d1699), `make signoff-scripts` |
| Utilization over the notched core | 53% | 54.4% final | r20 (f1d1699), `make signoff-scripts` |
| Die area | at most 9,990,000 um2 | 9,796,900 um2 (3.13 mm square) | r20 (f1d1699) sign-off |
| Notch | no cells, straps or signal wires | none; routing blocked on Metal1 to Metal5 | r20 (f1d1699), layout check |
| No unknown control output after reset | none | none (final netlist) | r20 (f1d1699), `make signoff-scripts` |
| Antennas, DRC, LVS | clean | clean, clean, clean | r20 (f1d1699) sign-off |

Every figure of r20 equals r19c's, the build that was made in steps before it. The results by mode and corner are
in `doc/results.rst`, generated from r21's report and r20's shift IR runs and own scripts.

## Closed and open

RTL freeze: the RTL of commit 566f6f5 is frozen, and coverage runs in CI. Later RTL changes need a reason from a
report, a review or a failing test.

Closed (figures from r20 unless named):

- Closure: one `make signoff` from a clean checkout of one commit (r20, f1d1699) gives `SIGNOFF OPEN` with only the
  `tool:` row open, and the project's own scripts pass in the same run. Setup, hold, slew, load, fanout, clock
  slew, antennas, DRC, LVS and IR are met in every mode and corner.
- Timing: setup and hold in every mode and corner, with the core group trees balanced after routing, the fitted
  layer RC at global route (estimates within 0.93 to 0.98 of the extraction on long nets, `runs/rc_fit.rst`), and an
  ECO stage of three functional rounds and two shift-hold rounds on its own extraction at sign-off's RC.
- Clocks: every clock pin under 150 ps at typical (115 ps worst), with the leaves and the `jtag_tck` ring mended by
  repeaters and splits, and `link_ready_split` a `sg13g2_buf_8`.
- Electrical: every RAM input within its own limit (buffers at the pin in the banks' channels), the scan-test nets
  repaired with the test ports freed, `jtag_tdo` at its 8 pF board load.
- Notch: no cell, strap or signal wire, with a routing blockage on every signal layer.
- Scan: 16 chains with lockups, every APB register in one scan group, flush and capture on the final netlist.
- The project's own scripts pass: scan simulation, reset X check, layout check, and the layout probe that must fail.
- Bench: the extra bench's `scan_hold` run (a scan shift in the middle of a march) catches the SRAM wrappers' scan
  hold removed and a BIST write enable stuck high, three survivors of the main bench.
- Hand-off: `make views` ran on r20's build (151 s, no stage run again) and each view was compared with the files
  that sign-off judged in r20 (`doc/integration.rst`). The pin list, the chain description and `doc/results.rst`
  come from r20 and r21.

Open:

- `overfall:routing:top_layer`, a `tool:` row: the command counts the chip's 80 signal terminals on their TopMetal2
  bond pads as nets above Metal5 (tried again with signoff 1.6d on r20's build, the same 80). The layout check in
  `make signoff-scripts` stands in for it: every signal net is routed on Metal1 to Metal5, and nothing of a signal
  net lies above Metal5 but a terminal on its bond pad (r20: pass, and `make check-layout-probe` shows it failing a
  database with a TopMetal1 wire, a terminal off its bond pad and an unrouted net). With this row open the release
  run cannot give `SIGNOFF PASS`.
- Mutants: two survivors stay. An empty position's fields (`ovf_seq.sv`, `next_tile`) are taken as equivalent at
  the ports, but no proof completed (2,785 s of PDR on the sequencer, transposer and compositor, and three smaller
  miters stopped undecided). Row shear 1's `ahead_cleared` has no proof. The `scan_hold` run kills its three
  mutants on the RTL; on the final netlist the shift resets the core, so there it shows only that BIST works after
  a shift, and its catch of the BIST write enable rests on a fixed 6.5 us wait into the march.
- The setup margin is +0.175 ns, and the functional ECO rounds do not converge in one step (round 1 takes setup from
  +0.11 to -0.60 ns before round 2 repairs it), so a change upstream can land differently.
- The RTL differs from the plan in one place: the core is not reset after memory BIST. The bench runs a swath after
  BIST without a reset. The interface notes give the outcome of every request that can meet another.
- P = 1 was not synthesized and counted; P stays 2 (specification, "Size").
- The locked throughput goal reads only the workload run; the bench itself fails either workload run over 160.
- The RTL assertions run only in `tests/run_assertions.sh`, since the sign-off bench builds without them.
- The pin list's check against the pad settings and constraints was made on r18b and not repeated. On r20 the
  generated list was only compared with the committed one, which it equals.
- `duplicates` pairs flow/clock_groups.tcl with a like procedure in flow/test_clock.tcl, left so that the stages'
  inputs stay those of the release build.

## Documents

- `doc/specification.rst`: the design, its pixel arithmetic, units, memories and throughput
- `doc/interface.rst`: pins, link framing, registers, resets and the TAP
- `doc/test.rst`: test clocking, scan groups, boundary scan and memory BIST
- `doc/constraints.rst`, `doc/crossings.rst`: budgets, exceptions and clock-domain crossings
- `doc/floorplan.rst`, `doc/clocking.rst`: floorplan, power grid and clock trees
- `doc/verification.rst`, `doc/model.rst`: the bench, the model and its cases
- `doc/design_review.rst`: review findings, their fixes and covering runs
- `doc/integration.rst`: board assumptions, clocks, resets, test access and the hand-off views
- `doc/pin_list.txt`, `doc/scan_chains.txt`, `doc/results.rst`: pin list, chain description and results by mode,
  generated by `make pin-list`, `make scan-chains` and `make results` (here from r20 and its release run r21)
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something

## Tools

The project needs the installed `signoff` command, which is the sign-off: only `SIGNOFF PASS` is signed off. The flow
uses Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, and the IHP SG13G2
kit in `$PDK_ROOT`. `make place` runs the flow to placement, `make gds` on to the GDS, `make views` writes the
hand-off views, and `make signoff` runs every stage, the full sign-off, the shift IR runs (`make ir-shift`) and the
project's own scripts (`make signoff-scripts`), in about three hours at 8 threads (r20: 2 h 54 min).

## Test command

    make ci

It runs `signoff run signoff/overfall.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bench
with the RTL's assertions enabled, the flow through placement with its checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, and the
floorplan check.
