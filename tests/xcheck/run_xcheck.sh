#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

FLOW_BUILD=${FLOW_BUILD:-build/flow}
BUILD=${CHECKS_BUILD:-build/ownchecks}/xcheck
NETLIST=${XCHECK_NETLIST:-$FLOW_BUILD/final/overfall.v}
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for file in "$NETLIST" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_io/verilog/sg13g2_io.v"; do
  [ -f "$file" ] || fail "missing input '$file'"
done
mkdir -p "$BUILD"
start=$(date +%s)

# CELL MODELS
# The kit's flops and latches drive Q with no delay, so in Icarus a flop whose clock arrives a few buffers later
# already sees the new Q of a flop clocked earlier in the same time step. A copy of the models gives every Q and
# Q_N 0.1 ns.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$BUILD/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #0.1 (Q' "$BUILD/sg13g2_stdcell.v")
for cell in sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_dllrq_1; do
  sed -n "/^module $cell /,/^endmodule/p" "$BUILD/sg13g2_stdcell.v" | grep -q 'buf #0.1 (Q' \
    || fail "no delay on the Q of $cell in the model copy"
done

# BUILD
# The kit's specify blocks use ifnone on edge paths, which Icarus reports and leaves out.
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $BUILD/sg13g2_stdcell.v tests/scan/bondpad.v
        $KIT/sg13g2_io/verilog/sg13g2_io.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
iverilog -g2012 -s xcheck_tb -o "$BUILD/xcheck.vvp" tests/xcheck/xcheck_tb.sv "$NETLIST" $MODELS \
  > "$BUILD/build.log" 2>&1 || fail "the bench does not build, see $BUILD/build.log"

# RUN
timeout 900 vvp -n "$BUILD/xcheck.vvp" > "$BUILD/sim.log" 2>&1
status=$?
grep -E "^(ERROR|apb|samples)" "$BUILD/sim.log" | head -30
verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$BUILD/sim.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
  fail "exit $status, ${verdict:-no verdict}, see $BUILD/sim.log"
fi
# Spare cells (spare_*) are simulated as the netlist has them, with their tied inputs.
spares=$(grep -cE '^ *sg13g2_\w+ +\\?spare_' "$NETLIST" || true)
echo "XCHECK PASS: no control output unknown after reset on $NETLIST ($delayed flop and latch outputs delayed," \
  "$spares spare cells spare_* simulated as placed), $(( $(date +%s) - start )) s"
