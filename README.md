# Overfall-RIE

Overfall-RIE is a printer's raster rotation and imposition engine for one colorant plane. The controller FPGA sends
8-bit contone page tiles over a 16-bit forwarded-clock link. The chip turns each tile by its quarter turn,
composites the pages into the sheet frame, corrects the sheet's skew with a row, column, row shear rotation and
returns 128-pixel sheet swath rows over a second link. It is one flat chip on IHP SG13G2 at 115 MHz: 98 pads, twelve
SRAMs, about 40,000 cells, a notched core, staggered-clock scan in four groups, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/r11_placement.png" width="420" alt="Placed overfall: line buffer in the north-west, tile RAMs in the south-west, the empty notch in the south-east">

Status: the trial netlist is placed at 115 MHz with `clk_core` met (run r11). A first routed layout with scan chains,
clock trees, seal ring and fill (run r10, of the older RTL of commit 84109dc) went through one full sign-off run,
whose misses stand in `signoff/pending`. **The design is not signed off.**

## Targets and results

Figures from the runs named; the RTL of each run is given by commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL | every run passes | 11 of 11 runs pass, bit-exact against the model | sign-off bench check, commit 566f6f5 |
| Throughput | row_cycles x P <= 160 at +45 and -45 degrees | 74 x 2 = 148 at both signs | bench runs `workload`, `workload_negative`, commit 566f6f5 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | sign-off mutants check, commit 566f6f5 |
| Coverage | 90% lines and branches | passes | sign-off coverage check, commit 597c9ac (not yet in CI, before RTL freeze) |
| Cells | about 30,000 planned, P = 2 | 40,012 after synthesis, 44,764 placed | r11 (RTL of 566f6f5) |
| Placed setup, `clk_core`, slow corner, 5% OCV, 3% uncertainty | WNS >= -0.43 ns (5% of 8.695 ns) | +0.087 ns | r11 (RTL of 566f6f5) |
| Utilization over the notched core | 53% | 52.9% | r11 (RTL of 566f6f5) |
| Scan chains | 16, lengths within 2% | 16 of 376 to 377 flops (0.27%), 16 lockup latches | r09 (RTL of 84109dc) |
| Hold buffers | under 8% of cell area | 0.50% after the tree | r09 |
| Routed setup, func, slow corner | no negative slack | -5.31 ns, 425 endpoints (no repair after routing) | r10 full sign-off |
| Routed hold, func / shift | no negative slack | -0.27 ns / -4.84 ns | r10 full sign-off |
| Global route overflow | 0 | 0 | r10 |
| Static IR, both loads | under 1.6% per rail | not measured: the workload failed on the older netlist | r10 full sign-off |
| DRC, LVS | clean | 1 supply short, pad-bar slits, Activ and poly density; drc run not complete | r10 full sign-off |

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
uses Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, KLayout and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. `make place` runs the flow to placement, `make gds` on to the GDS.

## Test command

    make ci

It runs `signoff run signoff/overfall.toml --only lock,design,bench,mutants`, the model's tests, the bench with the
RTL's assertions enabled, the flow through placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, and the floorplan
check.

## Closed and open

Closed in this milestone:

- Specification, interface document, test, constraints, floorplan and clocking notes, and the review table with
  DR1 to DR18 (DR13 to DR18 from a second reading of the plan).
- Reference model with its drift and reassembly tests and the bench's cases, the seam-free width table.
- Every unit at full size with all twelve SRAMs through wrappers and all 98 pads; the bench passes all eleven runs
  bit-exact, with row_cycles 74 at both signs of 45 degrees; mutants pass and run in CI.
- Constraints for func, shift, capture and mbist; the early sign-off run passes lock, sdc, constrained and
  exceptions in every mode.
- The flow through placement with its checks in CI; placed `clk_core` slack +0.087 ns against the -0.43 ns goal.

Open:

- Every item in `signoff/pending`: routed setup and hold in every mode, electrical, clock slew and port skew in
  test mode, antennas after detailed routing, the TopMetal1 supply short, pad-bar slits, Activ, poly and metal
  density, the crossings at two lockups, and gatesim, power, IR and the RTL comparison, which failed because the
  routed layout is of commit 84109dc while the RTL and cases moved on. The drc run of r10 had not finished.
- The output link: `lo_clk` leaves its pad about 0.8 ns after the data, so `lo_data` misses hold and `lo_ready`
  misses setup by 2.5 to 2.8 ns one corner at a time (r10). This needs a change in the specification's link timing.
- The loop is not held in the 100 um gap between the bank columns (design review DR12); a region there cost 0.6 ns
  (r06).
- P = 1 was not synthesized and counted; P stays 2 (specification, "Size").
- The locked throughput goal reads only the workload run; the bench itself fails either workload run over 160.
- Shift IR for each scan group with its own phase's power (DR16) is not built.
- Coverage passes but is not in CI until RTL freeze; RTL freeze is not declared.
- The RTL assertions run only in `tests/run_assertions.sh`, since the sign-off bench builds without them.

