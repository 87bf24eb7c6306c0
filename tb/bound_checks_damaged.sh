#!/usr/bin/env bash
# ------------------------------------------------------------------
# bound_checks_damaged.sh  bound checks on damaged RTL
# ------------------------------------------------------------------
#
# Usage: tb/bound_checks_damaged.sh [--simulator] [NAME ...]
# Passes only when each damaged copy of the RTL below fails its bench run
# with the message of the check that it is meant to trip, which is a bound
# check except where noted. Verilator builds each copy, or with --simulator
# the command in SIM_RUN runs it. Given names, only those copies are made.
# Outputs go to build/tb_damaged/, or to DAMAGED_OUT when it is set.

set -euo pipefail

cd "$(dirname "$0")/.."
engine=verilator
arguments=()
if [ "${1:-}" = "--simulator" ]; then
  engine=simulator
  arguments=(--simulator)
  shift
fi
selected=("$@")
made=()
failed=0

# Copies the project's sources, replaces the given lines of the RTL, makes
# one bench run and looks for the check's message in its log.
damaged_run() {
  local name=$1 run=$2 message=$3
  local work=${DAMAGED_OUT:-build/tb_damaged}/$engine/$name
  local file line damaged log
  local status=0
  local seen
  shift 3
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    return
  fi
  made+=("$name")
  rm -rf "$work"
  mkdir -p "$work"
  cp -r design.json rtl tb tests "$work/"

  while [ $# -gt 0 ]; do
    file=$1 line=$2 damaged=$3
    shift 3
    if ! grep -qF "$line" "$work/$file"; then
      echo "FAIL  $engine $name: no line '$line' in $file"
      failed=$((failed + 1))
      return
    fi
    python3 - "$work/$file" "$line" "$damaged" <<'EOF'
import sys

path, line, damaged = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(line, damaged, 1))
EOF
  done

  log=$work/bench/logs/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
  # shellcheck disable=SC2086
  BENCH_OUT=bench BOUND_CHECKS=${BOUND_CHECKS:-1} "$work/tb/run_bench.sh" "${arguments[@]}" $run \
    > "$work/run.log" 2>&1 || status=$?
  seen=$(grep -m 1 "^ERROR .*$message" "$log" || true)
  if [ "$status" -ne 0 ] && [ -n "$seen" ]; then
    echo "pass  $engine $name: $seen"
  else
    echo "FAIL  $engine $name: the check did not stop the run (bench exit $status, $work/run.log)"
    tail -5 "$work/run.log"
    failed=$((failed + 1))
  fi
}

# ------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------

# A redirect sets the next ID one past the oldest block instead of past the
# blocks it keeps, so with two or more kept it names a block in flight
# behind the oldest.
damaged_run next_id "+test=ids" \
  "checkpoint check: checkpoint ID [0-9]* is in flight behind block" \
  rtl/btb_inflight.sv \
  "next_id   <= oldest_after_retire + kept[ID_WIDTH-1:0];" \
  "next_id   <= oldest_after_retire + 1'b1;"

# A redirect of the oldest block in flight restores from its checkpoint
damaged_run restore_full "+test=ids" \
  "checkpoint check: redirect of ID [0-9]*, the oldest block in flight, gives restore_full 0" \
  rtl/btb_inflight.sv \
  "assign restore_full   = ~named_in_flight | (distance == '0);" \
  "assign restore_full   = ~named_in_flight;"

# A retire accepted at the edge of a redirect that keeps the youngest of
# 32 blocks no longer counts as freeing an ID, so the redirect's lookup
# starts a cycle late. The bench's own latency check trips here.
damaged_run redirect_room "+test=ids" \
  "redirect of the youngest with a retire at its edge: first prediction after 5 cycles, expected 4" \
  rtl/btb_inflight.sv \
  "assign redirect_room = ~(in_flight[ID_WIDTH] & ~retire_valid & redirect_keep & (redirect_id == youngest));" \
  "assign redirect_room = ~(in_flight[ID_WIDTH] & 1'b1 & redirect_keep & (redirect_id == youngest));"

# The gate of retire stack entry 5 takes the inverted clock at its cell, so
# that entry loads at the falling edge. The bound check stops the run at
# the first such load, long before a port shows it.
inverted_entry_clock=(
  rtl/clock_gate.sv
  "module clock_gate ("
  "module clock_gate #(parameter bit INVERT = 1'b0) ("
  rtl/clock_gate.sv
  ".CLK  (clk),"
  ".CLK  (clk ^ INVERT),"
  rtl/btb_retire_stack.sv
  "clock_gate gate ("
  "clock_gate #(.INVERT(i == 5)) gate ("
)
damaged_run clock_gate "+test=stack" \
  "clock gate check: .*retire_stack.entry\\[5\\].gate.* gated_clk rises while clk is 0" \
  "${inverted_entry_clock[@]}"

# The same damage in the bench as the sign-off builds it, without the
# bound checks. The entry now takes the retire's value before the edge
# that ends the cycle, in which a full restore reads it, so a retire taken
# right after a redirect that leaves no block in flight reaches the top
# that the restore gives the next return.
BOUND_CHECKS=0 damaged_run retire_entry_early "+test=stack" \
  "case retire_after_full_restore: prediction .* next 2aaaaaaa8028 .*the model gives: 0 a50fa0 0 1 4 155555554028 1 0" \
  "${inverted_entry_clock[@]}"

# A case file whose retire with no block in flight waits one cycle after
# its redirect, by which time the design may have given out an ID. The
# bench's own timing check must refuse it before any prediction is judged.
BOUND_CHECKS=0 damaged_run retire_late "+test=stack" \
  "case file: retire with no block in flight taken 2 edges after the redirect, expected 1" \
  tests/cases/stack.txt \
  $'R 0 a50fa0 0 0 0\nT 0 3 2aaaaaaa8000' \
  $'R 0 a50fa0 0 0 0\nW 1\nT 0 3 2aaaaaaa8000'

# The update engine writes the victim way even when the read finds the
# tag, so a second way of the set takes the same tag.
damaged_run victim_way "+test=directed" \
  "one-hot hit check: .* hits ways [0-3] and [0-3]" \
  rtl/btb_update.sv \
  "assign write_way    = found ? read_way : victim_way;" \
  "assign write_way    = victim_way;"

for name in "${selected[@]}"; do
  if [[ " ${made[*]} " != *" $name "* ]]; then
    echo "FAIL  $engine $name: no damaged copy of that name"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
