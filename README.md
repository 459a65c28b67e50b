# Overfall-RIE

Overfall-RIE is a printer's raster rotation and imposition engine for one colorant plane. The controller FPGA sends
8-bit contone page tiles over a 16-bit link; the chip turns each tile by its quarter turn, composites the pages into the
sheet frame, corrects the sheet's skew with a row, column, row shear rotation and returns 128-pixel sheet swath rows
over a second link. It is one flat chip on IHP SG13G2 at 115 MHz: 98 pads, twelve SRAMs, staggered-clock scan, memory
BIST and an IEEE 1149.1 TAP.

Status: trial netlist in progress. Nothing is signed off.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.695 ns at the slow corner | not measured yet | |

## Layout

(placement picture follows with the first placed run)

## Documents

- `doc/specification.rst`: the design, its pixel arithmetic, units, memories and throughput
- `doc/interface.rst`: pins, link framing, registers, resets, TAP
- `doc/verification.rst`: the bench, the model's cases and the checks of our own
- `doc/design_review.rst`: review findings, fixes and covering tests

## Tools

The project needs the installed `signoff` command, which is the sign-off: only `SIGNOFF PASS` is signed off. The flow
uses Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, KLayout and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Test command

    make ci

## Closed and open

Everything is open.
