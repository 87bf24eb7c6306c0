#!/usr/bin/env bash
# ------------------------------------------------------------------
# checkpoint_check_damaged.sh  checkpoint check on damaged RTL
# ------------------------------------------------------------------
#
# Usage: tb/checkpoint_check_damaged.sh [--simulator]
# Passes only when the checkpoint check stops the ids run of each damaged
# copy of the RTL below with its own message. Verilator builds each copy,
# or with --simulator the command in SIM_RUN runs it. Outputs go to
# build/tb_damaged/.

set -euo pipefail

cd "$(dirname "$0")/.."
engine=verilator
arguments=()
if [ "${1:-}" = "--simulator" ]; then
  engine=simulator
  arguments=(--simulator)
fi
failed=0

# Copies the project's sources, replaces one line of one RTL file, runs the
# ids run and looks for the check's message in its log.
damaged_run() {
  local name=$1 file=$2 line=$3 damaged=$4 message=$5
  local work=build/tb_damaged/$engine/$name
  local status=0
  local seen
  rm -rf "$work"
  mkdir -p "$work"
  cp -r design.json rtl tb tests "$work/"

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

  BENCH_OUT=bench "$work/tb/run_bench.sh" "${arguments[@]}" "+test=ids" > "$work/run.log" 2>&1 || status=$?
  seen=$(grep -m 1 "checkpoint check: $message" "$work/bench/logs/test-ids.log" || true)
  if [ "$status" -ne 0 ] && [ -n "$seen" ]; then
    echo "pass  $engine $name: $seen"
  else
    echo "FAIL  $engine $name: the checkpoint check did not stop the run (bench exit $status, $work/run.log)"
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
damaged_run next_id rtl/btb_inflight.sv \
  "next_id   <= oldest_after_retire + kept[ID_WIDTH-1:0];" \
  "next_id   <= oldest_after_retire + 1'b1;" \
  "checkpoint ID [0-9]* is in flight behind block"

# A redirect of the oldest block in flight restores from its checkpoint
damaged_run restore_full rtl/btb_inflight.sv \
  "assign restore_full   = ~named_in_flight | (distance == '0);" \
  "assign restore_full   = ~named_in_flight;" \
  "redirect of ID [0-9]*, the oldest block in flight, gives restore_full 0"

[ "$failed" -eq 0 ]
