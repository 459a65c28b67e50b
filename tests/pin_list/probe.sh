#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

PIN_LIST=${1:-${PIN_LIST:-doc/pin_list.txt}}
BUILD=${CHECKS_BUILD:-build/ownchecks}/pin_list_probe
PYTHON=${PYTHON:-python3}

fail() {
  echo "PIN LIST PROBE FAIL: $*"
  exit 1
}

[ -f "$PIN_LIST" ] || fail "missing input '$PIN_LIST'"
mkdir -p "$BUILD"

# FAULTS
# li_data[15] and li_data[14] change places on the west edge in both tables, so that only the order is wrong, and
# apb_psel's func input delay goes from 16 to 15 ns.
"$PYTHON" - "$PIN_LIST" "$BUILD/faulty.txt" <<'EOF' || fail "the faults could not be made in $PIN_LIST"
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
pad_row = re.compile(r"(\d+\s+west\s+\d+(?:\s+\S+){5}\s+)(li_data\[1[45]\]\s.*)$")
timing_row = re.compile(r"(\d+\s+)(li_data\[1[45]\]\s.*)$")
for pattern in (pad_row, timing_row):
    rows = [(number, pattern.match(line)) for number, line in enumerate(lines) if pattern.match(line)]
    if len(rows) != 2:
        sys.exit(1)
    (first, first_match), (second, second_match) = rows
    lines[first] = first_match.group(1) + second_match.group(2)
    lines[second] = second_match.group(1) + first_match.group(2)
changed = 0
for number, line in enumerate(lines):
    if re.match(r"\d+\s+apb_psel\s+in 2/16 apb_pclk", line):
        lines[number] = line.replace("in 2/16 apb_pclk", "in 2/15 apb_pclk", 1)
        changed += 1
if changed != 1:
    sys.exit(1)
open(sys.argv[2], "w").write("\n".join(lines))
EOF

# CHECKS
"$PYTHON" tests/pin_list/check_pin_list.py --pin-list "$PIN_LIST" > "$BUILD/clean.log" 2>&1
"$PYTHON" tests/pin_list/check_pin_list.py --pin-list "$BUILD/faulty.txt" > "$BUILD/faulty.log" 2>&1
faulty_status=$?

for item in "order west" "pin apb_psel"; do
  grep -q "^PASS $item:" "$BUILD/clean.log" || fail "'$item' does not pass on $PIN_LIST, see $BUILD/clean.log"
  grep -q "^FAIL $item:" "$BUILD/faulty.log" || fail "no failure of '$item' on the faulty copy, see $BUILD/faulty.log"
done
[ $faulty_status -eq 1 ] && grep -q "^PIN LIST FAIL" "$BUILD/faulty.log" \
  || fail "the checker passed the faulty copy (exit $faulty_status), see $BUILD/faulty.log"
grep -E "^FAIL" "$BUILD/faulty.log"
echo "PIN LIST PROBE PASS: the checker failed the copy of $PIN_LIST on the swapped pads and on the changed delay"
