#!/bin/bash
# Runs the chip bench with the RTL's concurrent assertions enabled. The sign-off bench check builds without
# --assert, although Verilator 5.046 evaluates concurrent assertions there too.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/assertions}
JOBS=${JOBS:-4}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_io/verilog/sg13g2_io.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# BUILD
mkdir -p "$BUILD"
if ! verilator --binary --timing --assert -j "$JOBS" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module overfall_tb \
    --Mdir "$BUILD/obj" -o overfall_tb $RTL tests/overfall_tb.sv $MODELS > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "ASSERTIONS FAIL: the bench does not build, see $BUILD/build.log"
  exit 1
fi

# RUNS
# The pixel runs exercise the read-latency assertion and the row walk (residues ends with a column shift that wraps),
# mbist the quiet cycles around BIST_EN.
passed=0
failed=0
for run in "+test=workload" "+test=workload_negative" "+test=residues" "+test=backpressure" "+test=mbist" \
    "+test=resets +seed=1"; do
  log="$BUILD/$(echo "$run" | tr -c 'a-z0-9=\n' '_').log"
  "$BUILD/obj/overfall_tb" $run +period_ns=8.695 > "$log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -qi "assertion failed\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "$run: pass"
  else
    failed=$((failed + 1))
    echo "$run: FAIL ($(grep -m1 -i "assertion failed\|BENCH FAIL\|%Error" "$log"))"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
