#!/bin/sh
set -e

cd "$(dirname "$0")/../.."
out=build/tiles/unit
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Unrolling is held down, since the testbench's reference loops would otherwise expand into 19 MB of C++.
verilator --binary --timing --assert -j 2 --unroll-count 4 --unroll-stmts 1 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module tiles_tb -Mdir "$out" -o tiles_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  rtl/ovf_pkg.sv rtl/ovf_sram_2p_256x32.sv rtl/ovf_sram_1p_512x32.sv \
  rtl/ovf_xpose.sv rtl/ovf_comp.sv tests/unit/tiles_tb.sv >"$out/build.log" 2>&1 \
  || { cat "$out/build.log"; exit 1; }

status=0
for run in "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3" \
           "+test=sparse +seed=4 +positions=40" "+test=rate1 +positions=8" "+test=rate2 +positions=6"; do
  # shellcheck disable=SC2086
  "$out/tiles_tb" $run >"$out/run.log" 2>&1 || true
  grep -E '^(FIGURE|TILES|tiles_tb|%Error)' "$out/run.log"
  grep -q '^TILES PASS' "$out/run.log" || status=1
done
exit $status
