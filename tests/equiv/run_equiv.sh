#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/equiv}
LIMIT=${LIMIT:-1200}
SBY_LIMIT=${SBY_LIMIT:-1200}
mkdir -p "$BUILD"

# COPIES
# Writes FILE to OUT with the line OLD replaced by the lines NEW (separated by \n), and fails unless OLD occurs
# exactly once.
changed_copy() {
  python3 - "$@" <<'EOF'
import sys
source, out, old, new = sys.argv[1:5]
lines = open(source).read().split("\n")
hits = [i for i, line in enumerate(lines) if line == old]
if len(hits) != 1:
    sys.exit(f"{source}: the line to change occurs {len(hits)} times")
lines[hits[0]:hits[0] + 1] = new.split("\\n")
open(out, "w").write("\n".join(lines))
EOF
}

# MITER
# Reads the RTL twice, once with one file replaced by its changed copy, names the two tops TOP_gold and TOP_gate,
# joins them in the harness and writes an AIGER file whose one output is the harness's differ.
build_miter() {
  local name=$1 top=$2 harness=$3 replaced=$4 copy=$5
  shift 5
  local gold="$*"
  local gate=${gold/$replaced/$copy}
  cat > "$BUILD/$name.ys" <<EOF
read_slang --top $top --compat vcs --ignore-assertions $gold
hierarchy -top $top
proc
flatten
rename $top ${top}_gold
design -stash gold
read_slang --top $top --compat vcs --ignore-assertions $gate
hierarchy -top $top
proc
flatten
rename $top ${top}_gate
design -stash gate
design -copy-from gold -as ${top}_gold ${top}_gold
design -copy-from gate -as ${top}_gate ${top}_gate
read_verilog $harness
hierarchy -top $(basename "$harness" .v)
proc
flatten
memory -nomap
memory_map
opt -fast
async2sync
dffunmap
techmap
opt -fast
dffunmap
techmap
setundef -undriven -zero
setundef -zero -init
delete t:\$scopeinfo
aigmap
opt_clean
write_aiger -zinit $BUILD/$name.aig
EOF
  yosys -m slang -q -l "$BUILD/$name.yosys.log" "$BUILD/$name.ys" > /dev/null 2>&1
}

# PROOF
# dprove merges the registers that the two copies share, then tries induction, interpolation and PDR, the last for
# LIMIT seconds. PASS needs "Networks are equivalent" or a counterexample where one is expected. An undecided or
# timed-out proof is a FAIL.
prove() {
  local name=$1 expect=$2
  local start=$(date +%s)
  if ! build_miter "$name" "${@:3}"; then
    echo "$name: FAIL, the miter was not built (see $BUILD/$name.yosys.log)"
    return 1
  fi
  (cd "$BUILD" && timeout $((LIMIT + 600)) yosys-abc -c "read_aiger $name.aig; print_stats; dprove -T $LIMIT") \
    > "$BUILD/$name.abc.log" 2>&1
  local seconds=$(( $(date +%s) - start ))
  local verdict=undecided
  grep -q "Networks are equivalent" "$BUILD/$name.abc.log" && verdict=proved
  grep -qi "Networks are not equivalent" "$BUILD/$name.abc.log" && verdict=differs
  if [ "$verdict" = "$expect" ]; then
    echo "$name: PASS, $verdict in $seconds s"
    return 0
  fi
  echo "$name: FAIL, $verdict where $expect was expected, $seconds s (see $BUILD/$name.abc.log)"
  return 1
}

RTL=rtl
TILES="$RTL/ovf_pkg.sv $RTL/ovf_sync.sv $RTL/ovf_seq.sv $RTL/ovf_xpose.sv $RTL/ovf_comp.sv tests/equiv/tiles_copy.sv"

# The changed copies of ovf_seq.sv. EMPTY_FIELDS is mutant 0 of the release draw over all modules: an empty
# position's descriptor keeps the turn, mirror, rule and clip registers and the position word's row bits instead of
# zeros. On revision A the mutant had no mirror register to keep.
EMPTY_FIELDS="    next_tile.turn = turn;\n    next_tile.mirror = mirror;\n    next_tile.rule = rule;"
EMPTY_FIELDS+="\n    next_tile.pair_first = pair_first;\n    next_tile.pair_last = pair_last;"
EMPTY_FIELDS+="\n    next_tile.row_first = word_data[4:0];\n    next_tile.row_last = word_data[9:5];"
EMPTY_FIELDS+="\n    if (parse_state == PARSE_POSITION) begin"

# PROOFS
# empty_fields: mutant 0 by the PDR miter.
# page_rule: a page tile's merge rule with its low bit inverted, which must be found.
# Both copies share the sequencer's new inputs (the done acknowledge, input_taken and input_busy), which are free.
run_empty_fields() {
  changed_copy rtl/ovf_seq.sv "$BUILD/ovf_seq_empty_fields.sv" "    if (parse_state == PARSE_POSITION) begin" \
    "$EMPTY_FIELDS" || return 1
  prove empty_fields proved tiles_copy tests/equiv/tiles_equiv.v rtl/ovf_seq.sv "$BUILD/ovf_seq_empty_fields.sv" $TILES
}

run_page_rule() {
  changed_copy rtl/ovf_seq.sv "$BUILD/ovf_seq_page_rule.sv" "      next_tile.rule = rule;" \
    "      next_tile.rule = rule ^ 2'd1;" || return 1
  prove page_rule differs tiles_copy tests/equiv/tiles_equiv.v rtl/ovf_seq.sv "$BUILD/ovf_seq_page_rule.sv" $TILES
}

# INDUCTION PROOFS
# SymbiYosys. prove is k-induction to DEPTH with smtbmc and Yices and passes only as "successful proof". bmc runs
# ABC's bmc3, whose structural hashing merges the two copies wherever they agree, and must end in a counterexample.
# The harness's own wires become checks by name (ASSUMED, ASSERTED). ZERO starts every register at zero, which the
# two copies of a miter need.
sby_run() {
  local name=$1 expect=$2 mode=$3 depth=$4 top=$5 assumed=$6 asserted=$7 zero=$8
  shift 8
  local dir="$BUILD/$name"
  local start=$(date +%s)
  rm -rf "$dir" "$dir.sby"
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo "timeout $SBY_LIMIT"
    echo
    echo "[engines]"
    if [ "$mode" = bmc ]; then
      echo "abc bmc3"
    else
      echo "smtbmc yices"
    fi
    echo
    echo "[script]"
    echo "plugin -i slang"
    echo "read_slang --ignore-assertions --top $top $(for file in "$@"; do basename "$file"; done | tr '\n' ' ')"
    echo "hierarchy -top $top"
    for wire in $assumed; do echo "add -assume $wire"; done
    for wire in $asserted; do echo "add -assert $wire"; done
    echo "prep -top $top"
    if [ "$zero" = zero ]; then
      echo "memory_map"
      echo "opt -fast"
      echo "setundef -zero -init"
    fi
    echo
    echo "[files]"
    for file in "$@"; do realpath "$file"; done
  } > "$dir.sby"
  timeout $((SBY_LIMIT + 300)) nice -n 19 sby -f -d "$dir" "$dir.sby" > "$dir.log" 2>&1
  local seconds=$(( $(date +%s) - start ))
  local verdict=undecided
  grep -q "DONE (PASS" "$dir.log" && grep -q "successful proof" "$dir.log" && verdict=proved
  grep -q "DONE (FAIL" "$dir.log" && grep -q "counterexample trace" "$dir.log" && verdict=differs
  if [ "$verdict" = "$expect" ]; then
    echo "$name: PASS, $verdict in $seconds s"
    return 0
  fi
  echo "$name: FAIL, $verdict where $expect was expected, $seconds s (see $dir.log)"
  return 1
}

# The transposer alone, from any state after a reset: an empty position leaves as one beat marked first and last,
# and a page tile as 512 beats with first on the first and last on the last.
stream_proof() {
  local name=$1 expect=$2 mode=$3 depth=$4 xpose=$5 package=$6 asserted=$7
  sby_run "$name" "$expect" "$mode" "$depth" xpose_stream "" "$asserted" free \
    "$package" "$xpose" tests/equiv/xpose_stream.sv
}

# Two copies of the sequencer, transposer and compositor, the second with the changed sequencer SEQ. The stream
# rules are assumed on the first copy's transposer.
tiles_proof() {
  local name=$1 expect=$2 mode=$3 depth=$4 rtl=$5 seq=$6 asserted=$7
  mkdir -p "$BUILD/$name.src"
  sed 's/^module ovf_seq (/module ovf_seq_gate (/' "$seq" > "$BUILD/$name.src/ovf_seq_gate.sv"
  sed 's/^module tiles_units (/module tiles_units_gate (/; s/^  ovf_seq u_seq (/  ovf_seq_gate u_seq (/' \
    tests/equiv/tiles_units.sv > "$BUILD/$name.src/tiles_units_gate.sv"
  if [ "$(grep -c '^module ovf_seq_gate (' "$BUILD/$name.src/ovf_seq_gate.sv")" != 1 ] \
     || [ "$(grep -c '^  ovf_seq_gate u_seq (' "$BUILD/$name.src/tiles_units_gate.sv")" != 1 ]; then
    echo "$name: FAIL, the second copy was not renamed"
    return 1
  fi
  sby_run "$name" "$expect" "$mode" "$depth" tiles_empty rules_kept "$asserted" zero \
    "$rtl/ovf_pkg.sv" "$rtl/ovf_sync.sv" "$rtl/ovf_seq.sv" "$rtl/ovf_xpose.sv" "$rtl/ovf_comp.sv" \
    tests/equiv/tiles_units.sv "$BUILD/$name.src/ovf_seq_gate.sv" "$BUILD/$name.src/tiles_units_gate.sv" \
    tests/equiv/tiles_empty.sv
}

# xpose_stream: the stream rules, by k-induction. The transposer in rtl/ has the mirror, so this is the proof that
# mirror_xpose_stream gave for revision B.
# xpose_stream_broken: the same check on a transposer whose head tile moves on at every beat, which must fail.
# empty_fields_induction: mutant 0 against rtl/, with the stream rules assumed, by k-induction. The mutant keeps
# the mirror register too, so this is now the stronger claim that mirror_empty_fields_induction made for revision B.
# Its invariant takes in the sequencer's new registers, and the new inputs are free.
# page_rule_bmc: the same miter on a page tile's merge rule with its low bit inverted, which must fail.
# Revision B's two proofs on its own source run at commit 09214f1, since its patches cannot be applied to rtl/.
run_xpose_stream() {
  stream_proof xpose_stream proved prove 4 rtl/ovf_xpose.sv rtl/ovf_pkg.sv "rules_kept invariants_kept"
}

run_xpose_stream_broken() {
  changed_copy rtl/ovf_xpose.sv "$BUILD/ovf_xpose_broken.sv" "      if (pop && out_last) begin" \
    "      if (pop) begin" || return 1
  stream_proof xpose_stream_broken differs bmc 16 "$BUILD/ovf_xpose_broken.sv" rtl/ovf_pkg.sv rules_kept
}

run_empty_fields_induction() {
  changed_copy rtl/ovf_seq.sv "$BUILD/ovf_seq_empty_fields_induction.sv" \
    "    if (parse_state == PARSE_POSITION) begin" "$EMPTY_FIELDS" || return 1
  tiles_proof empty_fields_induction proved prove 3 rtl "$BUILD/ovf_seq_empty_fields_induction.sv" \
    "same relations_kept"
}

run_page_rule_bmc() {
  changed_copy rtl/ovf_seq.sv "$BUILD/ovf_seq_page_rule_bmc.sv" "      next_tile.rule = rule;" \
    "      next_tile.rule = rule ^ 2'd1;" || return 1
  tiles_proof page_rule_bmc differs bmc 24 rtl "$BUILD/ovf_seq_page_rule_bmc.sv" same
}

# Two copies of row shear 1, the second with mutant 111 (ovf_rowshear.sv, ahead_cleared). ahead_induction assumes
# the clearance rule on the first copy. It now compares swath_taken as well, so it proves all of revision D's row
# shear 1 outputs equal. ahead_bmc leaves the rule out, so check_allowed may fall within a segment and the copies
# must part at in_ready.
ahead_proof() {
  local name=$1 expect=$2 mode=$3 depth=$4 assumed=$5 asserted=$6
  changed_copy rtl/ovf_rowshear.sv "$BUILD/$name.sv" \
    "      end else if (ahead && ((beat != 4'd0) || head_cleared)) begin" \
    "      end else if (ahead && (1'b0 || head_cleared)) begin" || return 1
  mkdir -p "$BUILD/$name.src"
  sed 's/^module ovf_rowshear #(/module ovf_rowshear_gate #(/' "$BUILD/$name.sv" \
    > "$BUILD/$name.src/ovf_rowshear_gate.sv"
  if [ "$(grep -c '^module ovf_rowshear_gate #(' "$BUILD/$name.src/ovf_rowshear_gate.sv")" != 1 ]; then
    echo "$name: FAIL, the second copy was not renamed"
    return 1
  fi
  sby_run "$name" "$expect" "$mode" "$depth" rowshear_ahead "$assumed" "$asserted" zero \
    rtl/ovf_pkg.sv rtl/ovf_rowshear.sv "$BUILD/$name.src/ovf_rowshear_gate.sv" tests/equiv/rowshear_ahead.sv
}

run_ahead_induction() {
  ahead_proof ahead_induction proved prove 4 clearance_kept "same relations_kept"
}

run_ahead_bmc() {
  ahead_proof ahead_bmc differs bmc 24 "" ready_same
}

# ahead_rotate_bmc: the clearance rule on the rotation unit alone. It fails, as a swath of zero bands closes the
# line buffer at its first write, so the rule must come from the sequencer.
run_ahead_rotate_bmc() {
  sby_run ahead_rotate_bmc differs bmc 24 rotate_rule inputs_held clearance_kept free \
    rtl/ovf_pkg.sv rtl/ovf_colshear_pkg.sv rtl/ovf_rowshear.sv rtl/ovf_colshear_pairs.sv \
    rtl/ovf_colshear_space.sv rtl/ovf_colshear.sv rtl/ovf_rotate.sv tests/equiv/rotate_rule.sv
}

# ahead_space_induction: the clearance rule on row shear 1 and the clearance unit, by k-induction, with the column
# pass's side free except that closed does not rise while a segment streams. ahead_space_bmc drops that premise
# and must fail.
run_ahead_space_induction() {
  sby_run ahead_space_induction proved prove 8 rowshear_space "inputs_held closed_held" \
    "clearance_kept clearance_standing" free rtl/ovf_pkg.sv rtl/ovf_rowshear.sv rtl/ovf_colshear_space.sv \
    tests/equiv/rowshear_space.sv
}

run_ahead_space_bmc() {
  sby_run ahead_space_bmc differs bmc 30 rowshear_space inputs_held clearance_kept free \
    rtl/ovf_pkg.sv rtl/ovf_rowshear.sv rtl/ovf_colshear_space.sv tests/equiv/rowshear_space.sv
}

PROOFS="page_rule xpose_stream xpose_stream_broken empty_fields_induction page_rule_bmc ahead_induction ahead_bmc"
PROOFS+=" ahead_rotate_bmc ahead_space_induction ahead_space_bmc"

status=0
for proof in ${@:-$PROOFS}; do
  run_$proof || status=1
done
exit $status
