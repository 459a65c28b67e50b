#!/bin/bash
# Known fault DR31 (design review, "DR31"; verification plan, "Early swath end"), kept as a failing test.
#
# A swath ends on its output word count alone. When the input link pauses after the first position word of band 7
# of workload_neg45 (a band that no output reads), the first swath ends with that band's last words still to come,
# and the sequencer reads them as the second swath's first words. The specification asks for both swaths bit-exact
# whatever the link's pauses, so this test fails on every revision until the swath end is changed.
#
# The bench is the chip bench with tests/faults/dr31_bench.patch applied (an input-link hold from a given word for a
# given time, the case "link_pause", and a monitor that prints row shear 1's clearance rule breaks and each swath
# end). The case is workload_neg45 twice, written from the reference model by tests/faults/dr31_case.py.
#
# Two runs on the RTL of design.json:
#   control   no hold: must give BENCH PASS, or the test itself is broken
#   pause     the link held for 100 us from input word 14,595: the listed miss
# Prints one line "PASS dr31" or "FAIL dr31 ..." and exits 0 only on PASS. A missing tool, a failed build, a run
# that ends without a verdict or a control run that does not pass is a failure too, and says so.
set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/faults/dr31}
JOBS=${JOBS:-4}
PYTHON=${PYTHON:-python3}
HOLD_FROM=14595
HOLD_NS=100000
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL dr31: $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not on the path"
command -v patch > /dev/null || fail "patch is not on the path"

RTL=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unread"
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_io/verilog/sg13g2_io.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# BENCH AND CASE
rm -rf "$BUILD"
mkdir -p "$BUILD/run/tests/cases"
cp tests/overfall_tb.sv "$BUILD/overfall_tb.sv"
patch -s "$BUILD/overfall_tb.sv" tests/faults/dr31_bench.patch || fail "the bench patch does not apply"
$PYTHON tests/faults/dr31_case.py "$BUILD/run/tests/cases" > "$BUILD/case.log" 2>&1 \
  || fail "the case was not written, see $BUILD/case.log"

if ! verilator --binary --timing --assert -j "$JOBS" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module overfall_tb \
    --Mdir "$BUILD/obj" -o overfall_tb $RTL "$BUILD/overfall_tb.sv" $MODELS > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  fail "the bench does not build, see $BUILD/build.log"
fi

# RUNS
run() {
  (cd "$BUILD/run" && ../obj/overfall_tb +test=link_pause +period_ns=8.695 "$@") > "$BUILD/$name.log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/$name.log" | head -1)
  echo "$name: ${verdict:-no verdict}"
  grep -E "^(INPUT HELD|SWATH END|RULE BROKEN)" "$BUILD/$name.log" | head -8 | sed 's/^/  /'
}

name=control
run
case "$verdict" in
  "BENCH PASS") ;;
  "") fail "the control run ended without a verdict, see $BUILD/control.log" ;;
  *) fail "the control run does not pass, so the test is broken: $verdict" ;;
esac
grep -qi "assertion failed" "$BUILD/control.log" && fail "an RTL assertion fired in the control run"

name=pause
run +hold_from=$HOLD_FROM +hold_ns=$HOLD_NS
case "$verdict" in
  "BENCH PASS") echo "PASS dr31: both swaths bit-exact with the link held for $HOLD_NS ns from word $HOLD_FROM" ;;
  "") fail "the pause run ended without a verdict, see $BUILD/pause.log" ;;
  *) fail "listed miss (design review DR31), link held for $HOLD_NS ns from word $HOLD_FROM: ${verdict#BENCH FAIL }" ;;
esac
