#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_proof.sh  port miter of releases 3.0 and 3.1
# ------------------------------------------------------------------
#
# Usage: formal/ports/run_proof.sh [--damaged | --mutant NAME ...] [--rtl DIR] [--reference DIR] [--work DIR]

set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=build/btbc31_1g/src/rtl
reference=build/btbc_1g/src/rtl
work=build/formal/ports
damaged=0
mutants=""
while [ $# -gt 0 ]; do
  case $1 in
    --damaged)   damaged=1 ;;
    --mutant)    mutants="$mutants $2"; shift ;;
    --rtl)       rtl=$2; shift ;;
    --reference) reference=$2; shift ;;
    --work)      work=$2; shift ;;
    *)           echo "unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done
failed=0

for tool in sby yosys yosys-smtbmc yosys-abc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  missing tool $tool"
    exit 1
  fi
done

files="btb_pkg btb btb_bank btb_update btb_lookup btb_inflight btb_return_stack btb_retire_stack sram_tag sram_slot"

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Copies both RTL folders and the harness into a work folder. The
# reference's package and modules are renamed with the suffix
# _reference, so both releases sit in one harness. The RTL clock gate
# wrapper holds a kit cell and is replaced by a model.
stage() {
  local folder=$1 name source
  rm -rf "$folder"
  mkdir -p "$folder/reference" "$folder/revised"
  for name in $files; do
    for source in "$reference/$name.sv" "$rtl/$name.sv"; do
      if [ ! -f "$source" ]; then
        echo "FAIL  no $source"
        exit 1
      fi
    done
    cp "$rtl/$name.sv" "$folder/revised/"
    python3 - "$reference/$name.sv" "$folder/reference/$name.sv" $files <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
names = sys.argv[3:]
text = open(source).read()
pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
text = pattern.sub(lambda match: match.group(1) + "_reference", text)
own = source.rsplit("/", 1)[1][:-3]
kind = "package" if own == "btb_pkg" else "module"
if len(re.findall(rf"^{kind} {own}_reference\b", text, re.MULTILINE)) != 1:
    sys.exit(f"FAIL  no single {kind} {own} in {source}")
open(target, "w").write(text)
EOF
  done
  cp formal/ports/ports.sby formal/ports/*.sv "$folder/"
}

# Replaces a text of a staged file that must occur exactly once, so a
# change of the RTL stops the run instead of leaving an undamaged copy
damage() {
  local file=$1
  shift
  python3 - "$file" "$@" <<'EOF'
import sys

path = sys.argv[1]
pairs = sys.argv[2:]
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"FAIL  '{old}' is not once in {path}")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
}

# Starts one task in the background, in a folder of its own because
# tasks in one folder share a status database
launch() {
  local folder=$1 task=$2
  ( cd "$folder" && timeout 3000 sby -f ports.sby "$task" > "$task.log" 2>&1 ) &
}

# Judges a finished task. expected is PROVED or FAIL; a failure must be a
# counterexample on one of the given assertions.
judge() {
  local folder=$1 task=$2 expected=$3
  local log=$folder/$task.log status seconds summary seen name
  shift 3
  status=$(awk '{print $1; exit}' "$folder/ports_$task/status" 2>/dev/null || true)
  seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$log" | tail -n 1)
  summary="$task on $rtl: status ${status:-NONE} in ${seconds:-?} s ($log)"

  if [ "$expected" = PROVED ]; then
    if [ "$status" = PASS ] && grep -q "summary: successful proof by k-induction" "$log"; then
      echo "pass  $summary, proved by k-induction"
    else
      echo "FAIL  $summary, not proved"
      grep "summary:" "$log" | tail -n 8 || true
      failed=$((failed + 1))
    fi
    return
  fi

  seen=""
  if [ "$status" = FAIL ]; then
    for name in "$@"; do
      seen=$(grep -m 1 "summary:   failed assertion port_miter\.\(.*\.\)\?$name at" "$log" || true)
      if [ -n "$seen" ]; then
        break
      fi
    done
  fi
  if [ -n "$seen" ]; then
    echo "pass  $summary, counterexample: ${seen#*summary:   }"
  else
    echo "FAIL  $summary, no counterexample on $*"
    grep "summary:" "$log" | tail -n 5 || true
    failed=$((failed + 1))
  fi
}

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------
if [ "$damaged" -eq 0 ] && [ -z "$mutants" ]; then
  stage "$work"
  launch "$work" proof
  wait
  judge "$work" proof PROVED
  echo "proof-ports: $((1 - failed)) passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

# Surviving mutants of the sign-off draw. A mutant of one index of a
# generate loop is written as a condition on that index.
mutate() {
  local name=$1 file=$2/revised/btb_update.sv
  case $name in
    24)
      damage "$file" \
        "assign engine_read[b] = (take & head_reads & (head_pc[3] == 1'(b)))" \
        "assign engine_read[b] = (((b == 1) ? 1'b1 : (take & head_reads)) & (head_pc[3] == 1'(b)))" ;;
    99a)
      damage "$file" \
        "& (walk_done[1-b] | (walk_set[1-b] == '1));" \
        "& (walk_done[1-b] | ((b == 0) ? 1'b1 : (walk_set[1-b] == '1)));" ;;
    99b)
      damage "$file" \
        "& (walk_done[1-b] | (walk_set[1-b] == '1));" \
        "& (walk_done[1-b] | ((b == 1) ? 1'b1 : (walk_set[1-b] == '1)));" ;;
    26a)
      damage "$file" \
        "!= read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]);" \
        "!= (read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2] ^ ((h == 0) ? 64'h1000_0000 : 64'h0)));" ;;
    26b)
      damage "$file" \
        "!= read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]);" \
        "!= (read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2] ^ ((h == 1) ? 64'h1000_0000 : 64'h0)));" ;;
    *)
      echo "FAIL  unknown mutant $name"
      exit 2 ;;
  esac
}

if [ -n "$mutants" ]; then
  if [ "$damaged" -ne 0 ]; then
    echo "FAIL  --damaged and --mutant do not go together"
    exit 2
  fi

  for name in $mutants; do
    stage "$work/mutant_$name"
    mutate "$name" "$work/mutant_$name"
  done

  # The harness settings of the mutant proofs are seen to fail once, on
  # mutant 24 with its lookup read gated by the F0 enable
  stage "$work/mutant_damaged"
  mutate 24 "$work/mutant_damaged"
  damage "$work/mutant_damaged/revised/btb.sv" \
    "(lookup_enable_next[b])" \
    "(btb_enable & ~walk_running)"

  # Every mutant must be proved. A proof is two processes, so two run at
  # a time.
  launch "$work/mutant_damaged" mutant_damaged
  wait
  for name in $mutants; do
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
      wait -n || true
    done
    launch "$work/mutant_$name" "mutant_$name"
  done
  wait

  judge "$work/mutant_damaged" mutant_damaged FAIL lookup_clocked block_ports
  count=1
  for name in $mutants; do
    judge "$work/mutant_$name" "mutant_$name" PROVED
    count=$((count + 1))
  done
  echo "proof-ports-mutants: $((count - failed)) passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

# ------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------

# The lookup read is gated by the enable of F0 instead of the one that F1
# will see, so a lookup in the cycle in which the BTB enable rises reads
# no row. One run checks every assertion, the other the ports alone.
for task in lookup_damaged lookup_ports_damaged; do
  stage "$work/$task"
  damage "$work/$task/revised/btb.sv" \
    "(lookup_enable_next[b])" \
    "(btb_enable & ~walk_running)"
done

# A slot row whose counters alone change is not written
stage "$work/slot_write_damaged"
damage "$work/slot_write_damaged/revised/btb_update.sv" \
  "assign slot_changed = ~found | (new_slot_row != read_slot_row);" \
  "assign slot_changed = ~found | ({new_slot_row[63:34], new_slot_row[31:2]} != {read_slot_row[63:34], read_slot_row[31:2]});"

# A tag half is compared on the tag of its lower way alone, so a change of
# a valid or recent bit is not written
stage "$work/tag_write_damaged"
damage "$work/tag_write_damaged/revised/btb_update.sv" \
  "new_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]" \
  "new_tag_row[TAG_ROW_WIDTH/2*h +: TAG_WIDTH]" \
  "read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]" \
  "read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_WIDTH]"

# An update with the hit bit set reads every slot macro but the one of
# its way, which is the one it writes when found
stage "$work/read_damaged"
damage "$work/read_damaged/revised/btb_update.sv" \
  "(~directed_hit | (directed_way == 2'(w)))" \
  "(~directed_hit | (directed_way != 2'(w)))"

# Each run is one process, four at a time, the longest first
launch "$work/slot_write_damaged" slot_write_damaged
launch "$work/lookup_ports_damaged" lookup_ports_damaged
launch "$work/lookup_damaged" lookup_damaged
launch "$work/tag_write_damaged" tag_write_damaged
wait -n || true
launch "$work/read_damaged" read_damaged
wait

judge "$work/lookup_damaged" lookup_damaged FAIL lookup_clocked
judge "$work/lookup_ports_damaged" lookup_ports_damaged FAIL block_ports
judge "$work/slot_write_damaged" slot_write_damaged FAIL macro_rows
judge "$work/tag_write_damaged" tag_write_damaged FAIL macro_rows
judge "$work/read_damaged" read_damaged FAIL engine_slot_clocked

echo "proof-ports-damaged: $((5 - failed)) passed, $failed failed"
test "$failed" -eq 0
