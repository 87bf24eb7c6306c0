#!/usr/bin/env bash
# ------------------------------------------------------------------
# bound_checks_damaged.sh  bound checks on damaged RTL
# ------------------------------------------------------------------
#
# Usage: tb/bound_checks_damaged.sh [--simulator]
# Passes only when each damaged copy of the RTL below fails its bench run
# with the message of the bound check that it is meant to trip. Verilator
# builds each copy, or with --simulator the command in SIM_RUN runs it.
# Outputs go to build/tb_damaged/, or to DAMAGED_OUT when it is set.

set -euo pipefail

cd "$(dirname "$0")/.."
engine=verilator
arguments=()
if [ "${1:-}" = "--simulator" ]; then
  engine=simulator
  arguments=(--simulator)
fi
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
  BENCH_OUT=bench "$work/tb/run_bench.sh" "${arguments[@]}" $run > "$work/run.log" 2>&1 || status=$?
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

# The gate of retire stack entry 5 takes the inverted clock at its cell, so
# that entry loads at the falling edge. Without delays the value loaded is
# the one of the next rising edge, and no port sees a difference.
damaged_run clock_gate "+test=stack" \
  "clock gate check: .*retire_stack.entry\\[5\\].gate.* gated_clk rises while clk is 0" \
  rtl/clock_gate.sv \
  "module clock_gate (" \
  "module clock_gate #(parameter bit INVERT = 1'b0) (" \
  rtl/clock_gate.sv \
  ".CLK  (clk)," \
  ".CLK  (clk ^ INVERT)," \
  rtl/btb_retire_stack.sv \
  "clock_gate gate (" \
  "clock_gate #(.INVERT(i == 5)) gate ("

# The update engine writes the victim way even when the read finds the
# tag, so a second way of the set takes the same tag.
damaged_run victim_way "+test=directed" \
  "one-hot hit check: .* hits ways [0-3] and [0-3]" \
  rtl/btb_update.sv \
  "assign write_way    = found ? read_way : victim_way;" \
  "assign write_way    = victim_way;"

[ "$failed" -eq 0 ]
