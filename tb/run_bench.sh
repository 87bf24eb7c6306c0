#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh  builds the testbench and runs it
# ------------------------------------------------------------------
#
# Usage: tb/run_bench.sh [--simulator] [PLUSARGS ...]
# With no plusargs every run below is made. The bench is built in Verilator,
# or with --simulator run by the command in SIM_RUN, which takes the top
# and a file list. Outputs go to build/tb/, or to BENCH_OUT when it is set.
# A run listed in signoff/pending, under the sign-off's key (btb:bench:RUN)
# or under bench_RUN for a run that the sign-off does not make, is reported
# as open when it fails, and fails the script when it passes, so that its
# row is removed. A patched copy of the bench in a build folder runs from
# the copy's root and is given the project's list by PENDING. With
# BOUND_CHECKS=0 the bound checks are left out, as in the sign-off's bench.

set -euo pipefail

pending=$(realpath -m "${PENDING:-$(dirname "$0")/../signoff/pending}")
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/tb}
mkdir -p "$out/logs"

engine=verilator
if [ "${1:-}" = "--simulator" ]; then
  engine=simulator
  shift
  if [ -z "${SIM_RUN:-}" ]; then
    echo "SIM_RUN is not set; it names the simulator command that takes a top" >&2
    exit 1
  fi
fi

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=directed"
  "+test=stack"
  "+test=reset"
  "+test=reset_queue"
  "+test=ids"
  "+test=epoch"
  "+test=update"
)

if [ $# -gt 0 ]; then
  runs=("$*")
fi

# ------------------------------------------------------------------
# Clock gate cell
# ------------------------------------------------------------------

# The design instantiates the LVT clock gate. The kit ships a simulation
# model of the RVT cell only, with the same function, so a renamed copy
# is made here and never committed.
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
cells="$out/icg_cells.v"
if [ ! -f "$kit_cells" ]; then
  echo "missing kit cell model $kit_cells" >&2
  exit 1
fi
{
  sed -n '/^`ifdef _udp_def_altos_latch_$/,/^`endif/p' "$kit_cells"
  echo '`timescale 1ns/10ps'
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit_cells" \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$cells"
grep -q "module ICGx1_ASAP7_75t_L" "$cells"

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

# The checkpoint, clock gate and one-hot hit checks are bound inside the
# design, so they are compiled here on the RTL only. The sign-off bench also
# runs on netlists and must not reach inside the design, so design.json does
# not list them.
python3 - "$out/files.f" "$cells" "${BOUND_CHECKS:-1}" <<'EOF'
import json
import sys

design = json.load(open("design.json"))
files = design["files"] + [sys.argv[2], "tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv",
                           "tb/btb_tb_pkg.sv", "tb/btb_tb.sv"]
if sys.argv[3] != "0":
    files += ["tb/btb_checkpoint_check.sv", "tb/btb_structure_check.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

if [ "$engine" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module btb_tb --Mdir "$out/obj" -o btb_tb -f "$out/files.f" \
    > "$out/logs/build.log" 2>&1 || { tail -40 "$out/logs/build.log"; exit 1; }
  bench=("$out/obj/btb_tb")
else
  # shellcheck disable=SC2206
  bench=($SIM_RUN btb_tb -f "$out/files.f")
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

passed=0
failed=0
open=0
start_all=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  key=$(echo "$run" | tr -d '+' | tr ' ' ',')
  listed=0
  if [ -f "$pending" ] && grep -q "^\(btb:bench:\|bench_\)$key " "$pending"; then
    listed=1
  fi
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "${bench[@]}" $run +period_ns=1.176 > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator adds its own report lines, which start with "- ", after $finish.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    if [ "$listed" -eq 1 ]; then
      failed=$((failed + 1))
      printf "FAIL  %-24s %6.2f s  passes, but signoff/pending lists it\n" "$run" "$seconds"
    else
      passed=$((passed + 1))
      printf "pass  %-24s %6.2f s\n" "$run" "$seconds"
    fi
  else
    if [ "$listed" -eq 1 ]; then
      open=$((open + 1))
      printf "open  %-24s %6.2f s  exit %d, listed in signoff/pending  (%s)\n" "$run" "$seconds" "$status" "$log"
    else
      failed=$((failed + 1))
      printf "FAIL  %-24s %6.2f s  exit %d  (%s)\n" "$run" "$seconds" "$status" "$log"
    fi
    grep -m 8 "ERROR\|%Error" "$log" || true
  fi
  grep "^FIGURE" "$log" || true
done
printf "all runs %.2f s\n" "$(echo "$(date +%s.%N) - $start_all" | bc)"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
