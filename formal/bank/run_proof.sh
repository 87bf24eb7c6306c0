#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_proof.sh  bank proofs on an RTL folder or damaged copies
# ------------------------------------------------------------------
#
# Usage: formal/bank/run_proof.sh [--damaged] [--rtl DIR] [--work DIR]

set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=rtl
work=build/formal/bank
damaged=0
while [ $# -gt 0 ]; do
  case $1 in
    --damaged) damaged=1 ;;
    --rtl)     rtl=$2; shift ;;
    --work)    work=$2; shift ;;
    *)         echo "unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done
failed=0

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  missing tool $tool"
    exit 1
  fi
done

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Copies the three RTL files that the harness reads, and the harness with
# its macro and clock gate models, which stand in for the RTL wrappers.
stage() {
  local folder=$1 file
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  for file in btb_pkg.sv btb_bank.sv btb_update.sv; do
    if [ ! -f "$rtl/$file" ]; then
      echo "FAIL  no $file in $rtl"
      exit 1
    fi
    cp "$rtl/$file" "$folder/rtl/"
  done
  cp formal/bank/bank.sby formal/bank/*.sv "$folder/"
}

# Replaces one line of the staged btb_update.sv
damage() {
  local folder=$1 line=$2 replacement=$3
  python3 - "$folder/rtl/btb_update.sv" "$line" "$replacement" <<'EOF'
import sys

path, line, replacement = sys.argv[1:]
text = open(path).read()
if text.count(line) != 1:
    sys.exit(f"FAIL  '{line}' is not once in {path}")
open(path, "w").write(text.replace(line, replacement))
EOF
}

# Runs one task and judges its status. expected is PROVED, PASS (bounded
# run without a counterexample) or FAIL; a failure must name one of the
# given assertions.
run_task() {
  local folder=$1 task=$2 expected=$3
  local status seconds summary seen name
  shift 3
  ( cd "$folder" && timeout 1800 sby -f bank.sby "$task" > "$task.log" 2>&1 ) || true
  status=$(awk '{print $1; exit}' "$folder/bank_$task/status" 2>/dev/null || echo NONE)
  seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$folder/$task.log" | tail -n 1)
  summary="$task on $rtl: status ${status:-NONE} in ${seconds:-?} s ($folder/$task.log)"

  case $expected in
    PROVED)
      if [ "$status" = PASS ] && grep -q "summary: successful proof by k-induction" "$folder/$task.log"; then
        echo "pass  $summary, proved by k-induction"
      else
        echo "FAIL  $summary, not proved"
        grep "summary:" "$folder/$task.log" | tail -n 5 || true
        failed=$((failed + 1))
      fi
      ;;
    PASS)
      if [ "$status" = PASS ]; then
        echo "pass  $summary, no counterexample"
      else
        echo "FAIL  $summary, the undamaged copy fails"
        grep "summary:" "$folder/$task.log" | tail -n 5 || true
        failed=$((failed + 1))
      fi
      ;;
    FAIL)
      seen=""
      if [ "$status" = FAIL ]; then
        for name in "$@"; do
          seen=$(grep -m 1 "summary:   failed assertion btb_bank_proof\.\(.*\.\)\?$name at" "$folder/$task.log" || true)
          if [ -n "$seen" ]; then
            break
          fi
        done
      fi
      if [ -n "$seen" ]; then
        echo "pass  $summary, counterexample: ${seen#*summary:   }"
      else
        echo "FAIL  $summary, no counterexample on $*"
        grep "summary:" "$folder/$task.log" | tail -n 5 || true
        failed=$((failed + 1))
      fi
      ;;
  esac
}

# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------
if [ "$damaged" -eq 0 ]; then
  stage "$work"
  run_task "$work" tags PROVED
  run_task "$work" slots PROVED
  echo "proof-bank: $((2 - failed)) passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

# ------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------

# The engine writes a victim even when the hit bit is set and another way
# hits, which puts the tag into a second way.
stage "$work/tags"
damage "$work/tags" \
  "assign write_needed = found ? (low_match | high_match | working_insert) : (~working_hit & working_insert);" \
  "assign write_needed = found ? (low_match | high_match | working_insert) : working_insert;"
run_task "$work/tags" tags_damaged FAIL one_hit way_select_mutant
run_task "$work/tags" tags_mutant_damaged FAIL way_select_mutant

# Updates of the reserved types 6 and 7 are read and written into slots
stage "$work/slots"
damage "$work/slots" \
  "assign head_reserved   = (head_type > TYPE_TAIL_CALL);" \
  "assign head_reserved   = 1'b0;"
run_task "$work/slots" slots_damaged FAIL slot_types low_used_mutant
run_task "$work/slots" slots_mutant_damaged FAIL low_used_mutant

# The damaged runs start after the walk, so the same runs on the
# undamaged copy show that this start alone makes no counterexample.
stage "$work/clean"
run_task "$work/clean" tags_clean PASS
run_task "$work/clean" slots_clean PASS

echo "proof-bank-damaged: $((6 - failed)) passed, $failed failed"
test "$failed" -eq 0
