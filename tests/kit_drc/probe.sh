#!/bin/bash
# The kit-cell DRC check must fail on a copy of the final GDS with one TopVia2 cut laid half over a VDD pad's own,
# with TV2.a among the counted markers, and pass on the final GDS around the same pad.
# Needs GDS, DESIGN_TOP, CHECKS_BUILD, PYTHON_EXE and THREADS.
set -u
out=$CHECKS_BUILD/kit_drc_probe
rm -rf "$out"
mkdir -p "$out"
box=$("$PYTHON_EXE" tests/kit_drc/bad_gds.py "$GDS" "$DESIGN_TOP" "$out/bad.gds") \
  || { echo "KIT DRC PROBE FAIL: the bad GDS was not written"; exit 1; }
if "$PYTHON_EXE" flow/kit_drc.py --gds "$out/bad.gds" --top "$DESIGN_TOP" --out "$out/bad" --box "$box" \
    --mp "$THREADS" > "$out/bad.log" 2>&1; then
  echo "KIT DRC PROBE FAIL: the check passed the bad GDS"; exit 1
fi
sed -n '/^Counted markers/,/^$/p' "$out/bad/kit_drc.txt" 2>/dev/null
grep -q '^  TV2.a: ' <(sed -n '/^Counted markers/,/^$/p' "$out/bad/kit_drc.txt" 2>/dev/null) \
  || { echo "KIT DRC PROBE FAIL: no counted TV2.a marker for the bad cut (see $out/bad.log)"; exit 1; }
"$PYTHON_EXE" flow/kit_drc.py --gds "$GDS" --top "$DESIGN_TOP" --out "$out/good" --box "$box" --mp "$THREADS" \
  > "$out/good.log" 2>&1 || { echo "KIT DRC PROBE FAIL: the final GDS fails around the same pad (see $out/good.log)"; exit 1; }
echo "KIT DRC PROBE PASS: the check failed the bad GDS on TV2.a and passed the final GDS around pad box $box"
