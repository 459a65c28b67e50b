# Overfall-RIE

Overfall-RIE is a printer's raster rotation and imposition engine for one colorant plane. The controller FPGA sends
8-bit contone page tiles over a 16-bit forwarded-clock link. The chip turns each tile by its quarter turn,
composites the pages into the sheet frame, corrects the sheet's skew with a row, column, row shear rotation and
returns 128-pixel sheet swath rows over a second link. It is one flat chip on IHP SG13G2 at 115 MHz: 98 pads, twelve
SRAMs, about 40,000 cells, a notched core, staggered-clock scan in four groups, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/r18b_route.png" width="420" alt="Routed overfall: line buffer in the north-west with its 200 um column gap, tile RAMs in the south-west, the empty notch in the south-east">

Status: the frozen RTL (commit 566f6f5) is routed, repaired by an ECO round on its own extraction, filled and judged
by the full sign-off. The figures below come from run r18b: `make signoff` on the build of run r18 (a clean
checkout of commit 9c36b57) from the ECO stage on, in a checkout of commit 0a9d3c4, whose earlier stages were
unchanged. Its misses stand in `signoff/pending`. **The design is not signed off.** Later commits change the bench
(one more case in the overwrite run) and the documents. No figure below comes from them unless its row says so.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL and final netlist | every run passes | 12 of 12 runs pass bit-exact (bench, gatesim) | r18b sign-off |
| Throughput | row_cycles x P <= 160 at +45 and -45 degrees | 74 x 2 = 148 at both signs | r18b sign-off, bench |
| Coverage | 90% of lines and branches | 98.7% lines, 97.6% branches | r18b sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20; 18 of 20 with the bench of 99d8b9e | r18b sign-off; mutants and coverage only for 99d8b9e |
| Cells | about 30,000 planned, P = 2 | 40,092 after synthesis, 54,213 placed cells in sign-off's count | r18b |
| Routed setup, func, slow corner | no negative slack | -0.160 ns at 10 endpoints (0.72 ns in all), `u_seq.settings[17]` to `u_rs1.segments.band[8]` | r18b sign-off |
| Routed hold, func, all corners | no negative slack | +0.070 ns (fast), +0.118 typical, +0.189 slow | r18b sign-off |
| Routed setup and hold, shift and capture | no negative slack | setup +0.41 ns slow; hold +0.10 ns fast, +0.14 slow | r18b sign-off |
| Static IR, functional workload | under 1.6% | 1.00% (84.8 mW) | r18b sign-off |
| Static IR, shift, whole and per group | under 1.6% | 0.36% whole, 0.85% worst group (group 0, VDD) | r18b, `make ir-shift` |
| Scan chains | 16, lengths within 2% | 16 of 410 to 411 flops (0.24%), 12 lockups; flush and capture pass on the final netlist | r18b, `make signoff-scripts` |
| Hold buffers | under 8% of cell area | 1.17% (626 cells) | r18b, `make signoff-scripts` |
| Utilization over the notched core | 53% | 51.6% placed, 54.1% final | r18b |
| No unknown control output after reset | none | none (Icarus, final netlist) | r18b, `make signoff-scripts` |
| Clock slew at typical | 150 ps | 181.9 ps at 1 pin (`u_tap.state[3]`) | r18b sign-off |
| Antennas | none | none | r18b sign-off |
| DRC, LVS | clean | clean, clean | r18b sign-off |

## Documents

- `doc/specification.rst`: the design, its pixel arithmetic, units, memories and throughput
- `doc/interface.rst`: pins, link framing, registers, resets and the TAP
- `doc/test.rst`: test clocking, scan groups, boundary scan and memory BIST
- `doc/constraints.rst`, `doc/crossings.rst`: budgets, exceptions and clock-domain crossings
- `doc/floorplan.rst`, `doc/clocking.rst`: floorplan, power grid and clock trees
- `doc/verification.rst`, `doc/model.rst`: the bench, the model and its cases
- `doc/design_review.rst`: review findings, their fixes and covering runs
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something

## Tools

The project needs the installed `signoff` command, which is the sign-off: only `SIGNOFF PASS` is signed off. The flow
uses Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, and the IHP SG13G2
kit in `$PDK_ROOT`. `make place` runs the flow to placement, `make gds` on to the GDS, `make views` writes the
hand-off views, and `make signoff` runs every stage, the full sign-off, the shift IR runs (`make ir-shift`) and the
project's own scripts (`make signoff-scripts`).

## Test command

    make ci

It runs `signoff run signoff/overfall.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bench
with the RTL's assertions enabled, the flow through placement with its checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, and the
floorplan check.

## Closed and open

RTL freeze: the RTL of commit 566f6f5 is frozen, and coverage runs in CI. Later RTL changes need a reason from a
report, a review or a failing test.

Closed:

- Scan: 16 chains by location with lockups, no synchronizer first stage in a chain, every APB register in one scan
  group, the chain description in `doc/scan_chains.txt` (generated by `make scan-chains`, here from r18b), flush and
  capture simulated on the final netlist.
- Clock trees: SRAM lead at the slow corner, west and east link trees with the `lo_clk` and `li_ready` roots near
  their pads, test-mode trees aligned to the core per group, `test_clk` and `test_mode` buffered, long clock leaves
  split by location.
- Routing and GDS: repair at global route in two rounds, antenna rounds after detailed route, an ECO round on the
  routed wires' own extraction, seal ring, own Activ, poly and Metal1 to Metal4 fill and the kit's metal fill.
- Floorplan: the line-buffer columns stand 200 um apart, and the core is sized for 53% after routing.
- `make signoff` from a clean checkout (r18) and from the ECO on (r18b): every mode at every corner, both IR loads
  with the per-group shift IR, and the project's own scripts, which all pass. Hold in every mode, shift and capture
  setup, the `li_clk` port skew, antennas, DRC and LVS are met. The r16 misses on `lo_ready`'s boundary sample and
  on APB pins in shift are closed.
- The bench catches the window-edge pair mutant of the overwrite check (control mutants 18 of 20).

Open:

- Every item in `signoff/pending`, each with its r18b figure: func setup (-0.16 ns at 10 endpoints), one clock pin
  at 181.9 ps against 150 at typical, one RAM data pin's slew at the slow corner, `jtag_tdo`'s outside pin at
  10.25 pF against its pad's 10 pF table range, three scan-test nets over their capacitance limit, and the `tool:`
  row on bond pads above Metal5.
- The ECO runs one round. A second round on the first one's extraction stopped in slew repair (RSZ-0074), and the
  global route stage still repairs on estimates that read long nets 25 to 40% light (r17 record).
- Two control mutants survive (doc/verification.rst, "Bench runs").
- The new overwrite case ran on the RTL (bench, mutants, coverage), not yet on the netlists.
- P = 1 was not synthesized and counted; P stays 2 (specification, "Size").
- The locked throughput goal reads only the workload run; the bench itself fails either workload run over 160.
- The RTL assertions run only in `tests/run_assertions.sh`, since the sign-off bench builds without them.
- Signal wires on Metal5 cross the notch; the keep-out covers cells, macros and straps only.
