#!/bin/bash
# Builds the rotation unit testbench with Verilator, runs it on vectors from the reference model, and shows that
# the word check, the read-latency assertion and the input_taken check each stop a run on a bad input. Run from the
# repository's root.
set -u

FOLDER=${ROTATE_BUILD:-build/rotate}
BUILD=$FOLDER/unit
CASES=$FOLDER/cases
JOBS=2
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL="rtl/ovf_pkg.sv rtl/ovf_sram_2p_512x32.sv rtl/ovf_colshear_pkg.sv rtl/ovf_rowshear.sv
     rtl/ovf_colshear_pairs.sv rtl/ovf_colshear_space.sv rtl/ovf_colshear.sv rtl/ovf_rotate.sv"
MODELS="$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

build() {
  local folder=$1
  shift
  verilator --binary --timing --assert -j $JOBS -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module rotate_tb --Mdir "$folder" -o rotate_tb "$@" > "$folder.log" 2>&1
}

run() {
  local name=$1
  shift
  $BUILD/obj/rotate_tb "$@" > $BUILD/$name.log 2>&1
  local result
  result=$(grep -E "^BENCH (PASS|FAIL)" $BUILD/$name.log | tail -1)
  grep -E "^FIGURE (row_cycles|idle_after_last_word)|^rotate_tb" $BUILD/$name.log | sed "s/^/$name: /"
  echo "$name: ${result:-no verdict}"
  case "$result" in "BENCH PASS"*) ;; *) failed=1 ;; esac
}

# VECTORS
mkdir -p $BUILD $CASES
python3 tests/unit/rotate_vectors.py $CASES || { echo "vector generation failed"; exit 1; }

# BUILD
build $BUILD/obj $RTL $MODELS tests/unit/rotate_tb.sv || { echo "build failed, see $BUILD/obj.log"; exit 1; }

# RUNS
# Beats arrive at 87 in 100 cycles, 1.74 pixels a cycle, the links' rate, into a source that holds one
# position, as the compositor does. The throughput goal is row_cycles x 2 at most 160 at both signs of 45
# degrees. It is printed, and a miss does not fail the unit tests.
failed=0
goal() {
  local cycles
  cycles=$(grep "^FIGURE row_cycles" $BUILD/$1.log | awk '{print $3}')
  if [ -n "$cycles" ] && [ $((cycles * 2)) -le 160 ]; then
    echo "$1: row_cycles x 2 = $((cycles * 2)), goal 160 met"
  else
    echo "$1: row_cycles x 2 = $((cycles * 2)), goal 160 missed"
  fi
}

run positive45 +case=$CASES/positive45 +rate=87 +burst=512
goal positive45
run negative45 +case=$CASES/negative45 +rate=87 +burst=512
goal negative45
run small +case=$CASES/small +rate=87
run residues +case=$CASES/residues +rate=100
run two +case=$CASES/two +rate=100
run backpressure +case=$CASES/two +rate=60 +ready=40 +seed=7

# CHECKS ON A BAD INPUT
# One expected word changed must fail the word check, a copy of the column shear with four credits too many
# must trip the read-latency assertion once row shear 2 is held back, a copy of the pair generator that
# takes every tap as held by its row's window must fail the word check, and a copy of row shear 1 that marks
# the last beat of every position as the swath's last must fail the input_taken check.
expect_failure() {
  if grep -q "$2" $BUILD/$1.log && ! grep -q "^BENCH PASS" $BUILD/$1.log; then
    echo "$1: failed as it should"
  else
    echo "$1: did not fail"
    failed=1
  fi
}

mkdir -p $CASES/corrupt
cp $CASES/two/counts.hex $CASES/two/settings.hex $CASES/two/input.hex $CASES/corrupt/
python3 -c 'import sys; w = open(sys.argv[1]).read().split(); w[99] = "%04x" % (int(w[99], 16) ^ 1); open(sys.argv[2], "w").write("\n".join(w) + "\n")' \
  $CASES/two/output.hex $CASES/corrupt/output.hex
$BUILD/obj/rotate_tb +case=$CASES/corrupt +rate=100 > $BUILD/corrupt.log 2>&1
expect_failure corrupt "expected"

mkdir -p $BUILD/broken
sed "s/credits <= 4'(DEPTH);/credits <= 4'(DEPTH + 4);/" rtl/ovf_colshear.sv > $BUILD/broken/ovf_colshear.sv
if cmp -s rtl/ovf_colshear.sv $BUILD/broken/ovf_colshear.sv; then
  echo "broken copy equals the source"
  exit 1
fi
build $BUILD/broken_obj ${RTL/rtl\/ovf_colshear.sv/$BUILD/broken/ovf_colshear.sv} $MODELS tests/unit/rotate_tb.sv \
  || { echo "build failed, see $BUILD/broken_obj.log"; exit 1; }
$BUILD/broken_obj/rotate_tb +case=$CASES/two +rate=100 +ready=20 +seed=3 > $BUILD/broken_credits.log 2>&1
expect_failure broken_credits "Assertion failed"

sed "s/result\[i\] = (offset\[8:7\] == 2'b00) || !known\[next\];/result[i] = 1'b1;/" \
  rtl/ovf_colshear_pairs.sv > $BUILD/broken/ovf_colshear_pairs.sv
if cmp -s rtl/ovf_colshear_pairs.sv $BUILD/broken/ovf_colshear_pairs.sv; then
  echo "broken copy equals the source"
  exit 1
fi
build $BUILD/window_obj ${RTL/rtl\/ovf_colshear_pairs.sv/$BUILD/broken/ovf_colshear_pairs.sv} $MODELS tests/unit/rotate_tb.sv \
  || { echo "build failed, see $BUILD/window_obj.log"; exit 1; }
$BUILD/window_obj/rotate_tb +case=$CASES/positive45 +rate=87 > $BUILD/broken_window.log 2>&1
expect_failure broken_window "expected"

sed "s/assign swath_taken = swath_end;/assign swath_taken = take \&\& in_last;/" rtl/ovf_rowshear.sv \
  > $BUILD/broken/ovf_rowshear.sv
if cmp -s rtl/ovf_rowshear.sv $BUILD/broken/ovf_rowshear.sv; then
  echo "broken copy equals the source"
  exit 1
fi
build $BUILD/taken_obj ${RTL/rtl\/ovf_rowshear.sv/$BUILD/broken/ovf_rowshear.sv} $MODELS tests/unit/rotate_tb.sv \
  || { echo "build failed, see $BUILD/taken_obj.log"; exit 1; }
$BUILD/taken_obj/rotate_tb +case=$CASES/two +rate=100 > $BUILD/broken_taken.log 2>&1
expect_failure broken_taken "input_taken at beat"

if [ $failed -ne 0 ]; then
  echo "ROTATE UNIT FAILED"
  exit 1
fi
echo "ROTATE UNIT PASSED"
