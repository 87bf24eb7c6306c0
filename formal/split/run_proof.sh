#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_proof.sh  split tag and gated read proofs, or damaged copies
# ------------------------------------------------------------------
#
# Usage: formal/split/run_proof.sh split|gated_read [--damaged] [--rtl DIR]
#        [--reference DIR] [--work DIR]

set -euo pipefail

cd "$(dirname "$0")/../.."
proof=${1:?usage: run_proof.sh split|gated_read [--damaged] [--rtl DIR] [--reference DIR] [--work DIR]}
shift
rtl=build/btbc_1g/src/rtl
reference=build/btb_1g/src/rtl
work=build/formal/$proof
damaged=0
while [ $# -gt 0 ]; do
  case $1 in
    --damaged)   damaged=1 ;;
    --rtl)       rtl=$2; shift ;;
    --reference) reference=$2; shift ;;
    --work)      work=$2; shift ;;
    *)           echo "unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done
case $proof in
  split | gated_read) ;;
  *) echo "unknown proof $proof" >&2; exit 2 ;;
esac
failed=0
runs=0

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  missing tool $tool"
    exit 1
  fi
done

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Copies one RTL file into a staged folder
take() {
  local source=$1 target=$2
  if [ ! -f "$source" ]; then
    echo "FAIL  no $source"
    exit 1
  fi
  cp "$source" "$target"
}

# Writes a copy of a staged file with each given text replaced. Every
# text must occur exactly once, so a change of the RTL stops the run
# instead of leaving a copy without its damage.
replace() {
  local source=$1 target=$2
  shift 2
  python3 - "$source" "$target" "$@" <<'PY'
import sys

source, target = sys.argv[1:3]
pairs = sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"FAIL  '{old}' is not once in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
PY
}

# The derivative's tag wrapper and clock gate wrapper, and release 2.0's
# tag wrapper under a name of its own. The kit's clock gate cell and the
# macros are models. Where each half has its own enables (release 3.1),
# the reference takes a write enable per half as a write mask of its
# 256x128 macro, which either chip enable enables.
stage_split() {
  local folder=$1
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  take "$rtl/sram_tag.sv" "$folder/rtl/sram_tag.sv"
  take "$rtl/clock_gate.sv" "$folder/rtl/clock_gate.sv"
  if ! grep -q "memory_high" "$folder/rtl/sram_tag.sv"; then
    echo "FAIL  $rtl/sram_tag.sv holds no split tag row"
    exit 1
  fi
  if half_enables; then
    replace "$reference/sram_tag.sv" "$folder/rtl/sram_tag_reference.sv" \
      "module sram_tag (" "module sram_tag_reference (" \
      "  input  logic         chip_enable,
  input  logic         write_enable," \
      "  input  logic [1:0]   chip_enable,
  input  logic [1:0]   write_enable," \
      "fakeram_256x128 memory (" "fakeram_256x128_halves memory (" \
      ".ce_in   (chip_enable)," ".ce_in   (|chip_enable)," \
      ".we_in   (write_enable)," ".we_in   (write_enable & chip_enable),"
    echo '`define TAG_ENABLES 2' > "$folder/split_settings.svh"
  else
    replace "$reference/sram_tag.sv" "$folder/rtl/sram_tag_reference.sv" \
      "module sram_tag (" "module sram_tag_reference (" \
      "fakeram_256x128 memory (" "fakeram_256x128 memory ("
    : > "$folder/split_settings.svh"
  fi
  cp formal/split/split.sby formal/split/tag_miter.sv formal/split/icg_cell.sv \
     formal/split/fakeram_256x64.sv formal/split/fakeram_256x128.sv \
     formal/split/fakeram_256x128_halves.sv "$folder/"
}

# Release 3.1's tag wrapper takes a chip and write enable per half, and
# its bank the power measures
half_enables() {
  grep -q "input  logic \[1:0\]   chip_enable," "$rtl/sram_tag.sv"
}

power_measures() {
  grep -q "lookup_used" "$rtl/btb_bank.sv"
}

# The whole block with the kit's clock gate cell and the macros as models
stage_gated_read() {
  local folder=$1 file
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  for file in btb_pkg clock_gate sram_tag sram_slot btb_bank btb_update btb_lookup \
              btb_inflight btb_return_stack btb_retire_stack btb; do
    take "$rtl/$file.sv" "$folder/rtl/$file.sv"
  done
  cp formal/split/gated_read.sby formal/split/gated_read.sv formal/split/icg_cell.sv \
     formal/split/fakeram_256x64.sv "$folder/"
  : > "$folder/release_settings.svh"
  if power_measures; then
    echo '`define POWER_MEASURES' > "$folder/release_settings.svh"
  fi
}

# Starts one task in the background, in a folder of its own
launch() {
  local folder=$1 task=$2
  runs=$((runs + 1))
  ( cd "$folder" && timeout 1800 sby -f "$proof.sby" "$task" > "$task.log" 2>&1 ) &
}

# Judges the status of a finished task. expected is PROVED or FAIL; a
# failure must name one of the given assertions.
judge() {
  local folder=$1 task=$2 expected=$3
  local status seconds summary seen name
  shift 3
  status=$(awk '{print $1; exit}' "$folder/${proof}_$task/status" 2>/dev/null || echo NONE)
  seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$folder/$task.log" | tail -n 1)
  summary="$proof $task on $rtl: status ${status:-NONE} in ${seconds:-?} s ($folder/$task.log)"

  if [ "$expected" = PROVED ]; then
    if [ "$status" = PASS ] && grep -q "summary: successful proof by k-induction" "$folder/$task.log"; then
      echo "pass  $summary, proved by k-induction"
    else
      echo "FAIL  $summary, not proved"
      grep "summary:" "$folder/$task.log" | tail -n 5 || true
      failed=$((failed + 1))
    fi
    return
  fi

  seen=""
  if [ "$status" = FAIL ]; then
    for name in "$@"; do
      seen=$(grep -m 1 "summary:   failed assertion [^ ]*[.\\]$name at" "$folder/$task.log" || true)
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
}

finish() {
  echo "$proof$([ "$damaged" -eq 1 ] && echo " damaged"): $((runs - failed)) passed, $failed failed"
  test "$failed" -eq 0
  exit
}

# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------
if [ "$damaged" -eq 0 ]; then
  "stage_$proof" "$work"
  launch "$work" proof
  wait
  judge "$work" proof PROVED
  finish
fi

# ------------------------------------------------------------------
# Damaged copies of the split tag memory
# ------------------------------------------------------------------
if [ "$proof" = split ] && half_enables; then
  # The high macro is written with the low half of the row
  stage_split "$work/data"
  replace "$work/data/rtl/sram_tag.sv" "$work/data/rtl/sram_tag.sv" \
    ".wd_in   (write_data[127:64])," ".wd_in   (write_data[63:0]),"

  # The low macro is never written
  stage_split "$work/write"
  replace "$work/write/rtl/sram_tag.sv" "$work/write/rtl/sram_tag.sv" \
    ".we_in   (write_enable[0])," ".we_in   (1'b0),"

  # The high macro's clock gate opens only for writes
  stage_split "$work/gate"
  replace "$work/gate/rtl/sram_tag.sv" "$work/gate/rtl/sram_tag.sv" \
    ".enable      (chip_enable[1])," ".enable      (chip_enable[1] & write_enable[1]),"

  # The high macro takes the low half's write enable, which a reference
  # with one write enable for the row would not tell apart
  stage_split "$work/half"
  replace "$work/half/rtl/sram_tag.sv" "$work/half/rtl/sram_tag.sv" \
    ".we_in   (write_enable[1])," ".we_in   (write_enable[0]),"

  launch "$work/data" damaged
  launch "$work/write" damaged
  launch "$work/gate" damaged
  launch "$work/half" damaged
  wait
  judge "$work/data" damaged FAIL split_rows split_read
  judge "$work/write" damaged FAIL split_rows split_read
  judge "$work/gate" damaged FAIL split_read
  judge "$work/half" damaged FAIL split_rows split_read
  finish
fi

if [ "$proof" = split ]; then
  # The high macro is written with the low half of the row
  stage_split "$work/data"
  replace "$work/data/rtl/sram_tag.sv" "$work/data/rtl/sram_tag.sv" \
    ".wd_in   (write_data[127:64])," ".wd_in   (write_data[63:0]),"

  # The low macro is never written
  stage_split "$work/write"
  replace "$work/write/rtl/sram_tag.sv" "$work/write/rtl/sram_tag.sv" \
    "    .clk     (low_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable)," \
    "    .clk     (low_clk),
    .ce_in   (chip_enable),
    .we_in   (1'b0),"

  # The high macro's clock gate opens only for writes, so a read
  # returns the data of an older edge
  stage_split "$work/gate"
  replace "$work/gate/rtl/sram_tag.sv" "$work/gate/rtl/sram_tag.sv" \
    "  clock_gate high_gate (
    .clk         (clk),
    .enable      (chip_enable)," \
    "  clock_gate high_gate (
    .clk         (clk),
    .enable      (chip_enable & write_enable),"

  launch "$work/data" damaged
  launch "$work/write" damaged
  launch "$work/gate" damaged
  wait
  judge "$work/data" damaged FAIL split_rows split_read
  judge "$work/write" damaged FAIL split_rows split_read
  judge "$work/gate" damaged FAIL split_read
  finish
fi

# ------------------------------------------------------------------
# Damaged copies of the block
# ------------------------------------------------------------------

# The engine moves from READ to its compare without reading, so it
# compares rows of an edge at which the bank was disabled
stage_gated_read "$work/engine"
replace "$work/engine/rtl/btb_update.sv" "$work/engine/rtl/btb_update.sv" \
  "                          | ((state == READ) & engine_bank);" \
  "                          ;"

# A lookup read leaves the slot macros' clock gates closed
stage_gated_read "$work/enable"
if power_measures; then
  replace "$work/enable/rtl/btb_bank.sv" "$work/enable/rtl/btb_bank.sv" \
    "assign slot_enable[w] = lookup_read ? lookup_used : (engine_slot_read[w] | engine_slot_write[w]);" \
    "assign slot_enable[w] = engine_slot_read[w] | engine_slot_write[w];"
else
  replace "$work/enable/rtl/btb_bank.sv" "$work/enable/rtl/btb_bank.sv" \
    ".chip_enable  (lookup_read | engine_read | engine_slot_write[w])," \
    ".chip_enable  (engine_read | engine_slot_write[w]),"
fi

# F1 takes its results from the bank that the lookup did not read
stage_gated_read "$work/bank"
replace "$work/bank/rtl/btb_lookup.sv" "$work/bank/rtl/btb_lookup.sv" \
  "assign f1_bank       = f1_address[3];" \
  "assign f1_bank       = ~f1_address[3];"

# With the power measures F1 takes rows only while the lookup enable is
# high, which it is not during the walk after reset, so the lookup copies
# are searched from the end of the walk too
lookup_task=damaged
if power_measures; then
  lookup_task=damaged_walk
fi

launch "$work/engine" damaged_walk
launch "$work/enable" "$lookup_task"
launch "$work/bank" "$lookup_task"

# Further with the power measures: the lookup read is gated by the
# lookup enable of F0, so F1 takes held rows when the enable rises, and
# an update with the hit bit set reads the slot macros of the other ways
if power_measures; then
  stage_gated_read "$work/early_gate"
  replace "$work/early_gate/rtl/btb_update.sv" "$work/early_gate/rtl/btb_update.sv" \
    "assign lookup_enable_next[b] = ~reset & ~walk_start & btb_enable_next & walk_done[b]
                                 & (walk_done[1-b] | (walk_set[1-b] == '1));" \
    "assign lookup_enable_next[b] = btb_enable & ~walk_running;"

  stage_gated_read "$work/other_way"
  replace "$work/other_way/rtl/btb_update.sv" "$work/other_way/rtl/btb_update.sv" \
    "assign engine_slot_read[b][w]  = engine_read[b] & (~directed_hit | (directed_way == 2'(w)));" \
    "assign engine_slot_read[b][w]  = engine_read[b] & (~directed_hit | (directed_way != 2'(w)));"

  wait -n || true
  launch "$work/early_gate" damaged_walk
  wait -n || true
  launch "$work/other_way" damaged_walk
fi
wait
judge "$work/engine" damaged_walk FAIL engine_fresh
judge "$work/enable" "$lookup_task" FAIL lookup_fresh
judge "$work/bank" "$lookup_task" FAIL lookup_fresh
if power_measures; then
  judge "$work/early_gate" damaged_walk FAIL lookup_fresh
  judge "$work/other_way" damaged_walk FAIL engine_fresh
fi
finish
