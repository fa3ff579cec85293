#!/bin/bash
# ============================================================================
# mutant_proofs.sh  Equivalence proofs of mutants that no test catches
# ============================================================================

# Run from the project root with
#   MUTANT_PROOF_DIR  the folder for the mutated copies, miters and proofs
#   MUTANTS_CSV       optional: signoff's mutants/mutants.csv, against which
#                     each numbered row's file, line and expression are
#                     checked
#   MUTANT_ONLY       optional: the names of the rows to run, else all
#
# Each row makes a mutated copy of one RTL file, builds a miter of the
# row's scope and its mutated copy, and runs an unbounded PDR proof. A row
# passes only with the answer that it expects: PASS (no output ever
# differs) or FAIL (a counterexample). Each scope has a control row, a
# mutant that does change the outputs, built and cut the same way, so that
# a miter that compares nothing cannot pass.

set -u
set -o pipefail

TIME_LIMIT=3600

fail() {
  echo "mutant proofs: $*"
  echo "MUTANT PROOFS FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Mutants, as signoff's mutants.csv names them
# ----------------------------------------------------------------------------
# Mutant 100 changes the tag cache's idle output while a write-back sits in
# the input flop. Its proof keeps the control unit's own registers, among
# them the sequencer that reads that idle, but not those of its register
# file and BIST engine. It also keeps the tag-cache registers between the
# write-back port and the idle output, and the flush drain that also reads
# the buffer's empty.
TAG_CACHE_KEEP="u_control.* -u_control.u_* u_tag_cache.idle u_tag_cache.u_wb_buffer.input_valid \
                u_tag_cache.u_wb_buffer.wb_ready u_tag_cache.u_engine.flush_state u_tag_cache.u_engine.drain_count"

# name | scope | file | line | expression | operand | value | expected answer | kept registers
# The scope is a module in tests/formal/SCOPE.sv that holds the unit and,
# where the mutant's effect reaches past it, the unit that reads it. With
# no kept registers the miter cuts the data registers; a list of kept
# registers cuts all others (tests/formal/mutant_miter.tcl).
MUTANTS="
17          | op_pipe_env   | rtl/dmmu_op_pipe.sv      | 192 | refill_accept && refill_fault | refill_fault | 1'b1 | PASS |
17-control  | op_pipe_env   | rtl/dmmu_op_pipe.sv      | 192 | refill_accept && refill_fault | refill_fault | 1'b0 | FAIL |
100         | tag_cache_env | rtl/dmmu_tc_wb_buffer.sv | 413 | !input_valid                  | input_valid  | 1'b0 | PASS | $TAG_CACHE_KEEP
100-control | tag_cache_env | rtl/dmmu_tc_wb_buffer.sv | 363 | !accept                       | accept       | 1'b0 | FAIL | $TAG_CACHE_KEEP
"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "${MUTANT_PROOF_DIR:-}" ] || fail "MUTANT_PROOF_DIR is not set"
[ -f design.json ] || fail "no design.json; run from the project root"
for tool in yosys sby yosys-abc tclsh jq; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$MUTANT_PROOF_DIR"
DIR=$(cd "$MUTANT_PROOF_DIR" && pwd)

mapfile -t RTL < <(jq -r '.files[]' design.json)
mapfile -t MACROS < <(jq -r '.macros[]' design.json)
[ ${#RTL[@]} -gt 0 ] || fail "design.json lists no RTL files"

trim() {
  echo "$1" | sed 's/^ *//; s/ *$//'
}

# ----------------------------------------------------------------------------
# One mutant: copy, miter, proof, answer
# ----------------------------------------------------------------------------
prove() {
  local name=$1 scope=$2 file=$3 line=$4 expression=$5 operand=$6 value=$7 expected=$8 keep=$9
  local work=$DIR/$name
  local mutated=$work/$(basename "$file")
  local gold=() gate=()

  rm -rf "$work"
  mkdir -p "$work"

  # The row must still name the mutant that signoff drew
  if [ -n "${MUTANTS_CSV:-}" ] && [[ $name =~ ^[0-9]+$ ]]; then
    grep -q "^$name,.*\"$file:$line: .*stuck at ${value: -1} in '$expression'" "$MUTANTS_CSV" \
      || fail "mutant $name is not $file:$line '$expression' stuck at ${value: -1} in $MUTANTS_CSV"
  fi

  tclsh tests/formal/mutate.tcl "$file" "$line" "$expression" "$operand" "$value" "$mutated" \
    > "$work/mutate.log" 2>&1 || fail "mutant $name: $(cat "$work/mutate.log")"

  for source in "${RTL[@]}"; do
    gold+=("$source")
    if [ "$source" = "$file" ]; then
      gate+=("$mutated")
    else
      gate+=("$source")
    fi
  done
  gold+=("tests/formal/$scope.sv")
  gate+=("tests/formal/$scope.sv")

  MITER_TOP=$scope MITER_GOLD="${gold[*]}" MITER_GATE="${gate[*]}" MITER_MACROS="${MACROS[*]}" \
    MITER_KEEP="$keep" MITER_OUT=$work/miter yosys -q -l "$work/miter.log" -c tests/formal/mutant_miter.tcl > /dev/null 2>&1 \
    || fail "mutant $name: miter not built, see $work/miter.log"

  cp tests/formal/mutant_proof.sby "$work/proof.sby"
  local start=$SECONDS
  (cd "$work" && timeout $TIME_LIMIT sby -f proof.sby > sby.log 2>&1)
  local seconds=$((SECONDS - start))

  # sby's own verdict line, e.g. "DONE (PASS, rc=0)"
  local answer
  answer=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
  [ -n "$answer" ] || answer="none (time-out or crash)"
  echo "mutant $name: $file:$line '$expression', $operand -> $value, scope $scope: $answer in $seconds s, expected $expected"
  [ "$answer" = "$expected" ] || fail "mutant $name answered $answer, expected $expected; see $work/sby.log"
}

# ----------------------------------------------------------------------------
# All rows
# ----------------------------------------------------------------------------
rows=0
while IFS='|' read -r name scope file line expression operand value expected keep; do
  name=$(trim "$name")
  [ -z "$name" ] && continue
  if [ -n "${MUTANT_ONLY:-}" ] && [[ " $MUTANT_ONLY " != *" $name "* ]]; then
    continue
  fi
  prove "$name" "$(trim "$scope")" "$(trim "$file")" "$(trim "$line")" "$(trim "$expression")" \
        "$(trim "$operand")" "$(trim "$value")" "$(trim "$expected")" "$(trim "$keep")"
  rows=$((rows + 1))
done <<< "$MUTANTS"

[ $rows -gt 0 ] || fail "no mutant rows"
echo "MUTANT PROOFS PASS"
