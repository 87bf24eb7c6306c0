#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_proof.sh  bank proofs on an RTL folder or damaged copies
# ------------------------------------------------------------------
#
# Usage: formal/bank/run_proof.sh [--engine | --measures] [--damaged] [--rtl DIR] [--work DIR]

set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=rtl
work=build/formal/bank
damaged=0
engine=0
measures=0
while [ $# -gt 0 ]; do
  case $1 in
    --engine)   engine=1 ;;
    --measures) measures=1 ;;
    --damaged)  damaged=1 ;;
    --rtl)      rtl=$2; shift ;;
    --work)     work=$2; shift ;;
    *)          echo "unknown argument $1" >&2; exit 2 ;;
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
  if grep -q "lookup_used" "$rtl/btb_bank.sv"; then
    echo '`define POWER_MEASURES' >> "$folder/macro_settings.svh"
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

# Damages the staged btb_update.sv, one text for another
damage() {
  local folder=$1
  shift
  replace "$folder/rtl/btb_update.sv" "$folder/rtl/btb_update.sv" "$@"
}

# Damages the staged btb_bank.sv
damage_bank() {
  local folder=$1
  shift
  replace "$folder/rtl/btb_bank.sv" "$folder/rtl/btb_bank.sv" "$@"
}

# Release 3.1 copies whose readers get held rows. The lookup read is
# gated by the lookup enable of F0, not the value that F1 will see.
damage_early_gate() {
  damage "$1" \
    "assign lookup_enable_next[b] = ~reset & ~walk_start & btb_enable_next & walk_done[b]
                                 & (walk_done[1-b] | (walk_set[1-b] == '1));" \
    "assign lookup_enable_next[b] = btb_enable & ~walk_running;"
}

# An update with the hit bit set reads the slot macros of the other ways
damage_other_way() {
  damage "$1" \
    "assign engine_slot_read[b][w]  = engine_read[b] & (~directed_hit | (directed_way == 2'(w)));" \
    "assign engine_slot_read[b][w]  = engine_read[b] & (~directed_hit | (directed_way != 2'(w)));"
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
# The outer limit lies above the task limits of bank.sby. On the machine
# of the release 3.1 run the tag proof of release 3.0's RTL (143 s before)
# and the clean tag run of the frozen RTL ran out of the earlier 900 s.
# Run alone there, the first passed in 795 s, and the clean tag run passed
# depth 19 after 94 s and depth 20 after about 1,900 s, 2,104 s in all, so
# it has 90 minutes and the other runs 40. A run that reaches its limit
# still fails.
launch() {
  local folder=$1 task=$2 script=${3:-bank}
  mkdir -p "$folder/$task"
  cp -r "$folder/rtl" "$folder/bank.sby" "$folder/engine.sby" "$folder"/*.sv "$folder"/*.svh "$folder/$task/"
  ( cd "$folder/$task" && timeout 6000 sby -f "$script.sby" "$task" > "../$task.log" 2>&1 ) &
}

# Launches queued runs of one process each, four at a time, in the
# given order. Each run is a folder and task.
launch_queue() {
  local run
  for run in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      wait -n || true
    done
    launch "${run% *}" "${run#* }"
  done
  wait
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
# Power measures
# ------------------------------------------------------------------
power_measures=0
if grep -q "lookup_used" "$rtl/btb_bank.sv" 2> /dev/null; then
  power_measures=1
fi

if [ "$measures" -eq 1 ] && [ "$power_measures" -eq 0 ]; then
  echo "FAIL  $rtl/btb_bank.sv has no power measures (no lookup_used)"
  exit 1
fi

# Each measure holds, and a write left out would not have changed a row
if [ "$measures" -eq 1 ] && [ "$damaged" -eq 0 ]; then
  stage "$work"
  mutate "$work"
  launch "$work" measures
  wait
  judge "$work" measures PROVED
  echo "proof-measures: $((1 - failed)) passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

# Each measure turned off, or made wrong, must end with a counterexample
if [ "$measures" -eq 1 ]; then
  # Every lookup clocks the bank's macros, as in release 3.0
  stage "$work/lookup_off"
  damage_bank "$work/lookup_off" \
    "assign tag_enable[h] = lookup_read ? lookup_used :" "assign tag_enable[h] = lookup_read ? 1'b1 :" \
    "assign slot_enable[w] = lookup_read ? lookup_used :" "assign slot_enable[w] = lookup_read ? 1'b1 :"

  stage "$work/early_gate"
  damage_early_gate "$work/early_gate"

  # Every update write writes both tag halves, or the slot row
  stage "$work/tag_silent"
  damage "$work/tag_silent" \
    "assign tag_changed[h] = (new_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]
                             != read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]);" \
    "assign tag_changed[h] = 1'b1;"

  stage "$work/slot_silent"
  damage "$work/slot_silent" \
    "assign slot_changed = ~found | (new_slot_row != read_slot_row);" \
    "assign slot_changed = 1'b1;"

  # Writes dropped although the rows differ: a tag half is compared in
  # its first way's tag bits alone, a slot row without the low slot's
  # counter
  stage "$work/tag_dropped"
  damage "$work/tag_dropped" \
    "assign tag_changed[h] = (new_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]
                             != read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]);" \
    "assign tag_changed[h] = (new_tag_row[TAG_ROW_WIDTH/2*h +: TAG_WIDTH]
                             != read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_WIDTH]);"

  stage "$work/slot_dropped"
  damage "$work/slot_dropped" \
    "assign slot_changed = ~found | (new_slot_row != read_slot_row);" \
    "assign slot_changed = ~found | (new_slot_row[SLOT_ROW_WIDTH-1:2] != read_slot_row[SLOT_ROW_WIDTH-1:2]);"

  # Every engine read clocks all four slot macros
  stage "$work/directed_off"
  damage "$work/directed_off" \
    "assign engine_slot_read[b][w]  = engine_read[b] & (~directed_hit | (directed_way == 2'(w)));" \
    "assign engine_slot_read[b][w]  = engine_read[b];"

  stage "$work/other_way"
  damage_other_way "$work/other_way"

  stage "$work/clean"
  for folder in lookup_off early_gate tag_silent slot_silent tag_dropped slot_dropped directed_off other_way clean; do
    mutate "$work/$folder"
  done

  launch_queue "$work/slot_dropped measures_damaged" "$work/slot_silent measures_damaged" \
    "$work/tag_silent measures_damaged" "$work/clean measures_clean" "$work/tag_dropped measures_damaged" \
    "$work/lookup_off measures_damaged" "$work/early_gate measures_damaged" \
    "$work/directed_off measures_damaged" "$work/other_way measures_damaged"

  judge "$work/lookup_off" measures_damaged FAIL lookup_gated
  judge "$work/early_gate" measures_damaged FAIL lookup_gated
  judge "$work/tag_silent" measures_damaged FAIL tag_low_write_changes tag_high_write_changes
  judge "$work/slot_silent" measures_damaged FAIL slot_write_changes
  judge "$work/tag_dropped" measures_damaged FAIL rows_written
  judge "$work/slot_dropped" measures_damaged FAIL rows_written
  judge "$work/directed_off" measures_damaged FAIL directed_read
  judge "$work/other_way" measures_damaged FAIL directed_read
  judge "$work/clean" measures_clean PASS
  echo "proof-measures-damaged: $((9 - failed)) passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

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
runs=6

# With the power measures the row invariants hold under their use
# conditions. Each must fail where a reader is given a row that no
# enabled edge read: F1 after a lookup gated by the enable of F0, and
# the engine after an update with the hit bit set read other ways.
if [ "$power_measures" -eq 1 ]; then
  stage "$work/early_gate"
  damage_early_gate "$work/early_gate"
  mutate "$work/early_gate"

  stage "$work/other_way"
  damage_other_way "$work/other_way"
  mutate "$work/other_way"

  launch_queue "$work/other_way slots_design_damaged" "$work/other_way write_slot_row_damaged" \
    "$work/clean rows_clean" "$work/other_way compare_rows_damaged" "$work/early_gate lookup_rows_damaged"

  judge "$work/early_gate" lookup_rows_damaged FAIL lookup_rows
  judge "$work/other_way" compare_rows_damaged FAIL compare_rows
  judge "$work/other_way" write_slot_row_damaged FAIL write_slot_row
  judge "$work/other_way" slots_design_damaged FAIL slot_types
  judge "$work/clean" rows_clean PASS
  runs=11
fi

echo "proof-bank-damaged: $((runs - failed)) passed, $failed failed"
test "$failed" -eq 0
