#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv.sh  eqcheck of a layout netlist against the RTL
# ------------------------------------------------------------------

set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"

libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
    name=$(basename "$lib" .gz)
    if [[ $lib == *.gz ]]; then
        gzip -dc "$(realpath "$lib")" > "$work/in/lib/$name"
    else
        cp "$(realpath "$lib")" "$work/in/lib/$name"
    fi
    libs+=("in/lib/$name")
done

rtl=()
for file in $RTL_FILES; do
    rtl+=("$(realpath "$file")")
done

# ------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------

# Scan outputs are taken off both sides: the chains are not in the RTL.
gatesyn ref --top "$TOP" -G "RAS_DEPTH=$RAS_DEPTH" \
    $(printf -- '--lib %s ' "${libs[@]/#/$work/}") \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "${rtl[@]}"

python3 - "$NETLIST" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("equiv: no scan_out output in the netlist")
open(sys.argv[2], "w").write(text)
PY

cp -r "$(realpath "$STAGES")" "$work/in/stages"

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
