#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_proof.sh  bank proofs on an RTL folder or damaged copies
# ------------------------------------------------------------------
#
# Usage: formal/bank/run_proof.sh [--engine] [--damaged] [--rtl DIR] [--work DIR]

set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=rtl
work=build/formal/bank
damaged=0
engine=0
while [ $# -gt 0 ]; do
  case $1 in
    --engine)  engine=1 ;;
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
# Where the bank passes scan_en to its macros, each macro sits behind a
# clock gate and the tag row spans two macros, so the RTL wrappers stay
# and only the 64-bit macro is modelled.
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
  cp formal/bank/bank.sby formal/bank/engine.sby formal/bank/*.sv "$folder/"
  : > "$folder/macro_settings.svh"
  if grep -q "test_enable" "$rtl/btb_bank.sv"; then
    cp "$rtl/sram_tag.sv" "$rtl/sram_slot.sv" "$folder/"
    echo '`define GATED_MACROS' > "$folder/macro_settings.svh"
  fi
}

# Writes a copy of a staged file with each given text replaced. Every
# text must occur exactly once, so a change of the RTL stops the run
# instead of leaving a copy that no longer holds the mutant.
replace() {
  local source=$1 target=$2
  shift 2
  python3 - "$source" "$target" "$@" <<'EOF'
import sys

source, target = sys.argv[1:3]
pairs = sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"FAIL  '{old}' is not once in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
}

# Damages one line of the staged btb_update.sv
damage() {
  local folder=$1
  replace "$folder/rtl/btb_update.sv" "$folder/rtl/btb_update.sv" "$2" "$3"
}

# Mutated copies of the staged bank and engine, under their own module
# names. Mutant 21 of seed 2 holds ~(|hit_vector[1:0]) in way_select[2]
# at 1, and mutant 107 of seed 4 holds the type check
# branch_type <= TYPE_TAIL_CALL of low_used at 1. A damaged engine is
# copied with its damage, so that the copies differ only in the mutant.
mutate() {
  local folder=$1
  replace "$folder/rtl/btb_bank.sv" "$folder/rtl/btb_bank_mutant.sv" \
    "module btb_bank
" "module btb_bank_mutant
" \
    "assign way_select[2] = hit_vector[2] & ~(|hit_vector[1:0]);" \
    "assign way_select[2] = hit_vector[2] & 1'b1;"
  replace "$folder/rtl/btb_update.sv" "$folder/rtl/btb_update_mutant.sv" \
    "module btb_update
" "module btb_update_mutant
" \
    "assign low_used   = holds_branch(slot_low[28:26]);" \
    "assign low_used   = (slot_low[28:26] != TYPE_EMPTY);"
}

# Starts one task in the background, in a folder of its own because
# tasks in one folder share a status database. A proof runs its base
# case and induction step as two processes. The engine miter's tasks
# are in engine.sby.
launch() {
  local folder=$1 task=$2 script=${3:-bank}
  mkdir -p "$folder/$task"
  cp -r "$folder/rtl" "$folder/bank.sby" "$folder/engine.sby" "$folder"/*.sv "$folder"/*.svh "$folder/$task/"
  ( cd "$folder/$task" && timeout 1800 sby -f "$script.sby" "$task" > "../$task.log" 2>&1 ) &
}

# Judges the status of a finished task. expected is PROVED, PASS (bounded
# run without a counterexample) or FAIL; a failure must name one of the
# given assertions.
judge() {
  local folder=$1 task=$2 expected=$3
  local status seconds summary seen name
  shift 3
  status=$(cat "$folder/$task"/*_"$task"/status 2>/dev/null | awk '{print $1; exit}' || true)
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
          seen=$(grep -m 1 "summary:   failed assertion \(btb_bank_proof\|engine_miter\)\.\(.*\.\)\?$name at" "$folder/$task.log" || true)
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
# Engine copy without the resynchronization
# ------------------------------------------------------------------

# The slot types proved on the design alone, and the engine against its
# copy with every set's bank results free but for that lemma
if [ "$engine" -eq 1 ] && [ "$damaged" -eq 0 ]; then
  stage "$work"
  mutate "$work"
  launch "$work" slots_design
  launch "$work" engine engine
  wait
  judge "$work" slots_design PROVED
  judge "$work" engine PROVED
  echo "proof-bank-engine: $((2 - failed)) passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

# Without the lemma the copies must part
if [ "$engine" -eq 1 ]; then
  stage "$work"
  mutate "$work"
  launch "$work" engine_damaged engine
  wait
  judge "$work" engine_damaged FAIL engine_copy_outputs engine_copy_registers
  echo "proof-bank-engine-damaged: $((1 - failed)) passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------
if [ "$damaged" -eq 0 ]; then
  stage "$work"
  mutate "$work"
  launch "$work" tags
  launch "$work" slots
  wait
  judge "$work" tags PROVED
  judge "$work" slots PROVED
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
mutate "$work/tags"

# Updates of the reserved types 6 and 7 are read and written into slots
stage "$work/slots"
damage "$work/slots" \
  "assign head_reserved   = (head_type > TYPE_TAIL_CALL);" \
  "assign head_reserved   = 1'b0;"
mutate "$work/slots"

# The damaged runs start after the walk, so the same runs on the
# undamaged copy show that this start alone makes no counterexample.
stage "$work/clean"
mutate "$work/clean"

# Each of these runs is one process, so four run at a time, the longest
# first
launch "$work/clean" slots_clean
launch "$work/slots" slots_mutant_damaged
launch "$work/slots" slots_damaged
launch "$work/clean" tags_clean
wait -n || true
launch "$work/tags" tags_damaged
wait -n || true
launch "$work/tags" tags_mutant_damaged
wait

judge "$work/tags" tags_damaged FAIL one_hit bank_copy_outputs
judge "$work/tags" tags_mutant_damaged FAIL bank_copy_outputs
judge "$work/slots" slots_damaged FAIL slot_types engine_copy_outputs engine_copy_registers
judge "$work/slots" slots_mutant_damaged FAIL engine_copy_outputs engine_copy_registers
judge "$work/clean" tags_clean PASS
judge "$work/clean" slots_clean PASS

echo "proof-bank-damaged: $((6 - failed)) passed, $failed failed"
test "$failed" -eq 0
