#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
build=${1:-build/control/unit}
mkdir -p "$build"

sources=(
  rtl/ovf_pkg.sv
  rtl/ovf_sync.sv
  rtl/ovf_reset_sync.sv
  rtl/ovf_async_fifo.sv
  rtl/ovf_link_rx.sv
  rtl/ovf_link_tx.sv
  rtl/ovf_regs.sv
  rtl/ovf_seq.sv
  tests/unit/control_tb.sv
)

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module control_tb -Mdir "$build/obj" -o control_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

failures=0

run() {
  local name=$1 expect=$2
  shift 2
  local log="$build/$name.log"
  "$build/obj/control_tb" "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [[ "$expect" == pass && "$verdict" == "BENCH PASS" ]] || [[ "$expect" == fail && "$verdict" == "BENCH FAIL"* ]]; then
    printf '%-28s ok    %s\n' "$name" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf '%-28s WRONG (expected %s): %s\n' "$name" "$expect" "$verdict"
    failures=$((failures + 1))
  fi
}

# TESTS
for test in registers commit set_over_clear handshake_resets framing swath_end link_rx link_tx link_resets; do
  run "$test" pass +test=$test +seed=1
done
run framing_seed2 pass +test=framing +seed=2
run link_resets_seed2 pass +test=link_resets +seed=2

# DELIBERATE FAULTS
# Each run corrupts one expectation of the testbench and must fail.
run fault_registers fail +test=registers +fault=registers
run fault_commit fail +test=commit +fault=commit
run fault_set_over_clear fail +test=set_over_clear +fault=set_over_clear
run fault_handshake fail +test=handshake_resets +fault=handshake
run fault_framing fail +test=framing +fault=framing
run fault_swath_end fail +test=swath_end +fault=swath_end
run fault_link_rx fail +test=link_rx +fault=link
run fault_link_tx fail +test=link_tx +fault=link
run fault_resets fail +test=link_resets +fault=resets

if (( failures > 0 )); then
  echo "$failures runs went wrong"
  exit 1
fi
echo "all runs as expected"
