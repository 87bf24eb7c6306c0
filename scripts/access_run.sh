#!/usr/bin/env bash
# ------------------------------------------------------------------
# access_run.sh  bench runs with the macro access count
# ------------------------------------------------------------------
#
# Usage: scripts/access_run.sh RTL_DIR OUT_DIR RUN ...
# RTL_DIR is the rtl folder of a source tree that holds design.json and
# tb/ beside it (rtl, or the patched copy of a release). Each RUN is one
# quoted set of plusargs; its log goes to OUT_DIR/logs. The simulator is
# the command in SIM_RUN, which takes the top and a file list.

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 RTL_DIR OUT_DIR RUN ..." >&2
  exit 1
fi
if [ -z "${SIM_RUN:-}" ]; then
  echo "SIM_RUN is not set; it names the simulator command that takes a top" >&2
  exit 1
fi

project=$(realpath "$(dirname "$0")/..")
rtl=$(realpath -m "$1")
out=$(realpath -m "$2")
shift 2
source_root=$(dirname "$rtl")

for file in "$rtl" "$source_root/design.json" "$source_root/tb/btb_tb.sv"; do
  if [ ! -e "$file" ]; then
    echo "missing $file" >&2
    exit 1
  fi
done
mkdir -p "$out/logs"

# ------------------------------------------------------------------
# Clock gate cell
# ------------------------------------------------------------------

# The kit models only the RVT gate, so a copy renamed to the LVT cell
# that the design instantiates is made, as for the bench.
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

# The design files are those of the tree's own design.json, taken from
# RTL_DIR, and the bench and macro models are the tree's own copies.
python3 - "$source_root" "$rtl" "$cells" "$project/tb/btb_access_count.sv" "$out/files.f" <<'EOF'
import json
import os
import sys

root, rtl, cells, monitor, listing = sys.argv[1:]
design = json.load(open(os.path.join(root, "design.json")))
files = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
files += [cells]
files += [os.path.join(root, "tb", name) for name in
          ("fakeram_256x64.sv", "fakeram_256x128.sv", "btb_tb_pkg.sv", "btb_tb.sv")]
files += [monitor]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing " + " ".join(missing))
open(listing, "w").write("\n".join(files) + "\n")
EOF

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

failed=0
cd "$source_root"
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$out/logs/$name.log"
  status=0
  # shellcheck disable=SC2086
  $SIM_RUN btb_tb -f "$out/files.f" $run > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $run  ($log)"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  exit $status  ($log)"
    grep -m 8 "ERROR\|rror" "$log" || tail -20 "$log"
  fi
done
[ "$failed" -eq 0 ]
