# Overfall-RIE

Overfall-RIE is a printer's raster rotation and imposition engine for one colorant plane. The controller FPGA sends
8-bit contone page tiles over a 16-bit forwarded-clock link. The chip turns each tile by its quarter turn,
composites the pages into the sheet frame, corrects the sheet's skew with a row, column, row shear rotation and
returns 128-pixel sheet swath rows over a second link. It is one flat chip on IHP SG13G2 at 115 MHz: 98 pads, twelve
SRAMs, about 40,000 cells, a notched core, staggered-clock scan in four groups, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/r16_route.png" width="420" alt="Routed overfall: line buffer in the north-west with its 200 um column gap, tile RAMs in the south-west, the empty notch in the south-east">

Status: the frozen RTL (commit 566f6f5) is routed, filled and judged by one full sign-off run, made by `make signoff`
from a clean checkout of commit 3467d19 (run r16). Its misses stand in `signoff/pending`. **The design is not signed
off.** Later commits change the flow for the next run (core size, EXTEST select buffering, pad bar places, notch
comparison) and the bench (one more run). No figure below comes from them unless its row says so.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL and final netlist | every run passes | 11 of 11 runs pass bit-exact (bench, gatesim) | r16 sign-off |
| Throughput | row_cycles x P <= 160 at +45 and -45 degrees | 74 x 2 = 148 at both signs | r16 sign-off, bench |
| Coverage | 90% of lines and branches | pass (98.6% lines, 96.9% branches in r13) | r16 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20; 17 of 20 with the bench of 4d0ea35 | r16 sign-off; bench and mutants only for 4d0ea35 |
| Cells | about 30,000 planned, P = 2 | 40,012 after synthesis, 44,892 placed | r16 |
| Routed setup, func, slow corner | no negative slack | -2.09 ns at lo_ready's boundary sample; clk_core -1.00 ns, 256 loop endpoints | r16 sign-off |
| Routed hold, func, all corners | no negative slack | -0.10 ns slow, -0.07 typical, -0.06 fast (3 to 4 endpoints) | r16 sign-off |
| Routed setup and hold, shift and capture | no negative slack | setup -4.07 ns slow (APB inputs against test_clk); hold -0.54 ns slow, -0.26 typical, -0.10 fast | r16 sign-off |
| Static IR, functional workload | under 1.6% | 1.05% on VDD, 0.79% on VSS (84.8 mW) | r16 sign-off |
| Static IR, shift, whole and per group | under 1.6% | 0.44% whole, 1.00% worst group (group 0) | r16, `make ir-shift` |
| Scan chains | 16, lengths within 2% | 16 of 410 to 411 flops (0.24%), 14 lockups; flush and capture pass on the final netlist | r16, `make signoff-scripts` |
| Hold buffers | under 8% of cell area | 1.42% (755 cells) | r16, `make signoff-scripts` |
| Utilization over the notched core | 53% | 50.7% placed, 53.1% final | r16 |
| No unknown control output after reset | none | none (Icarus, final netlist); scan flush and capture in each group pass | r16, `make signoff-scripts` |
| Antennas | none | 1 net (ratio 206 against 200) | r16 sign-off |
| Power grid shorts, VDD IR | none | none | r16 sign-off |
| DRC, LVS | clean | 5 TM2.b markers at the pad bars; LVS clean | r16 sign-off |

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

RTL freeze: the RTL of commit 566f6f5 is frozen, and coverage runs in CI from now on. Later RTL changes need a reason
from a report, a review or a failing test.

Closed in this milestone:

- Scan: 16 chains by location with lockups, no synchronizer first stage in a chain, the chain description in
  `doc/scan_chains.txt` (generated by `make scan-chains`), flush and capture simulated on the final netlist.
- Clock trees: SRAM lead at the slow corner, west and east link trees with the `lo_clk` and `li_ready` roots near
  their pads, test-mode trees aligned to the core per group, `test_clk` and `test_mode` buffered.
- Routing and GDS: repair at global route in two rounds, antenna rounds after detailed route, seal ring, own Activ,
  poly and Metal1 to Metal4 fill and the kit's metal fill.
- Floorplan: the line-buffer columns stand 200 um apart, which took the loop's detours away (runs r14, r15), and the
  core is sized for 53% after routing (53.1% in r16).
- `make signoff` from a clean checkout (r16): every mode at every corner, both IR loads with the per-group shift IR,
  and the project's own scripts, which all pass. The VDD IR drop, the power-grid short and its LVS short, the
  TM1.b and Metal4 density markers and the port skew of the tdo and east-tree registers are closed by it.

Open:

- Every item in `signoff/pending`, each with its r16 figure: func setup (-2.09 ns at `lo_ready`'s boundary sample,
  -1.00 ns on the column-shear loop), shift and capture setup and hold on APB inputs timed against `test_clk`,
  func hold at 3 to 4 endpoints, one antenna net, five TM2.b markers at the pad bars, clock slew on the `jtag_tck`
  tree, `li_clk` port skew, electrical slew and capacitance, and the `tool:` row on bond pads above Metal5.
- Commits after 3467d19 hold fixes that no routed run has tried: the core sized for 51.6% placed (the CI floorplan
  check failed r16's 50.7%), the EXTEST select buffered at placement, the pad bars back at r13's places, and the
  notch compared in database units.
- No post-route ECO: the scripted ECO's detailed route re-routed every net (r13 record), so the last violations are
  not fixed by ECO.
- Three control mutants survive (doc/verification.rst, "Bench runs").
- P = 1 was not synthesized and counted; P stays 2 (specification, "Size").
- The locked throughput goal reads only the workload run; the bench itself fails either workload run over 160.
- The RTL assertions run only in `tests/run_assertions.sh`, since the sign-off bench builds without them.
- Signal wires on Metal5 cross the notch; the keep-out covers cells, macros and straps only.
