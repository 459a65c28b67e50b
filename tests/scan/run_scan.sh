#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

FLOW_BUILD=${FLOW_BUILD:-build/flow}
BUILD=${CHECKS_BUILD:-build/ownchecks}/scan
THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}
NETLIST=${SCAN_NETLIST:-$FLOW_BUILD/final/overfall.v}
DESCRIPTION=${SCAN_DESCRIPTION:-$FLOW_BUILD/scan_chains.txt}
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN SIM FAIL: $*"
  exit 1
}

for file in "$NETLIST" "$DESCRIPTION" "${SLOW_STDCELL_LIB:-}" "$KIT/sg13g2_io/verilog/sg13g2_io.v"; do
  [ -f "$file" ] || fail "missing input '$file'"
done
mkdir -p "$BUILD"
start=$(date +%s)

# CELL MODELS
# Yosys writes every standard cell from its Liberty function but the two clock gates, which have none.
# tests/scan/cells.v holds the scan clock gate.
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $SLOW_STDCELL_LIB; write_verilog -noattr $BUILD/cells.v" \
  > "$BUILD/cells.log" 2>&1 || fail "Yosys could not write the cell models, see $BUILD/cells.log"

"$PYTHON" tests/scan/chains.py "$DESCRIPTION" "$BUILD/chains.svh" || fail "the chain description cannot be read"

# BUILD
MODELS="$BUILD/cells.v tests/scan/cells.v tests/scan/bondpad.v $KIT/sg13g2_io/verilog/sg13g2_io.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
rm -rf "$BUILD/obj"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module scan_tb -I"$BUILD" --Mdir "$BUILD/obj" -o scan_tb \
  tests/scan/scan_tb.sv "$NETLIST" $MODELS > "$BUILD/build.log" 2>&1 \
  || fail "the bench does not build, see $BUILD/build.log"

# RUN
timeout 600 "$BUILD/obj/scan_tb" > "$BUILD/sim.log" 2>&1
status=$?
grep -E "^(ERROR|capture|flops)" "$BUILD/sim.log" | head -40
verdict=$(grep -E "^SCAN SIM (PASS|FAIL)" "$BUILD/sim.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN SIM PASS" ]; then
  fail "exit $status, ${verdict:-no verdict}, see $BUILD/sim.log"
fi
# Spare flops (spare_*) outside the chains keep their tied inputs and are not observed.
spare_flops=$(grep -cE '^ *sg13g2_sdfrbpq_1 +\\?spare_' "$NETLIST" || true)
spare_chained=$(grep -cE '^  flop \\?spare_' "$DESCRIPTION" || true)
echo "SCAN SIM PASS: 16 chains of $DESCRIPTION flushed and captured on $NETLIST in $(( $(date +%s) - start )) s" \
  "(spare flops spare_*: $spare_flops, $spare_chained of them on chains and simulated with them)"
