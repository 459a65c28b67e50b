#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The final database and the flow build folder come as arguments, or as PIN_DATABASE and FLOW_BUILD.
FLOW_BUILD=${2:-${FLOW_BUILD:-build/flow}}
DATABASE=${1:-${PIN_DATABASE:-$FLOW_BUILD/final/overfall.odb}}
BUILD=$(realpath -m "${CHECKS_BUILD:-build/ownchecks}/pin_list")
THREADS=${THREADS:-2}
PYTHON=${PYTHON:-python3}

fail() {
  echo "PIN LIST FAIL: $*"
  exit 1
}

for file in "$DATABASE" Makefile design.json flow/config.mk flow/pin_list.tcl flow/setup.tcl constraints/func.sdc \
  constraints/shift.sdc signoff/overfall.limits.toml rtl/overfall.sv; do
  [ -f "$file" ] || fail "missing input '$file'"
done
database=$(realpath "$DATABASE")

# PRIVATE COPY
# flow/pin_list.tcl reads FLOW_BUILD/final/overfall.odb and writes doc/pin_list.txt under the working folder, so it
# runs in a copy of the flow files with a flow folder of its own. Neither the committed list nor the flow's build
# folder is written.
rm -rf "$BUILD"
mkdir -p "$BUILD/source/doc" "$BUILD/flow/final" "$BUILD/tmp"
cp -r Makefile design.json flow constraints "$BUILD/source/"
ln -s "$database" "$BUILD/flow/final/overfall.odb"

# PIN LIST
# The recipe of make pin-list, with the Makefile's own settings, but without its stage prerequisites, which would
# look for stamps in the private flow folder.
start=$(date +%s)
( cd "$BUILD/source" && nice -n 19 make --no-print-directory FLOW_BUILD="$BUILD/flow" THREADS="$THREADS" \
    TMPDIR="$BUILD/tmp" --eval 'pin-list-only: ; $(OPENROAD) flow/pin_list.tcl' pin-list-only ) \
  > "$BUILD/pin_list.log" 2>&1 \
  || { tail -n 20 "$BUILD/pin_list.log"; fail "flow/pin_list.tcl stopped on $DATABASE, see $BUILD/pin_list.log"; }
[ -f "$BUILD/source/doc/pin_list.txt" ] || fail "flow/pin_list.tcl wrote no pin list, see $BUILD/pin_list.log"
cp "$BUILD/source/doc/pin_list.txt" "$BUILD/pin_list.txt"
echo "pin list of $DATABASE ($database) written to $BUILD/pin_list.txt in $(( $(date +%s) - start )) s"

# CHECK
"$PYTHON" tests/pin_list/check_pin_list.py --pin-list "$BUILD/pin_list.txt" | tee "$BUILD/check.log"
exit "${PIPESTATUS[0]}"
