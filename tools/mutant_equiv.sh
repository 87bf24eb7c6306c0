#!/usr/bin/env bash
# ------------------------------------------------------------------
# mutant_equiv.sh  eqcheck of a mutated return stack from reset
# ------------------------------------------------------------------

set -euo pipefail

: "${RTL_DIR:=rtl}"
: "${WORK:=build/mutant_equiv}"
: "${THREADS:=4}"
: "${EQUIV_WALL:=1200}"
: "${RESET_CYCLES:=4}"
: "${MUTANT_CHECKPOINT:=25}"
: "${UNSET_REGISTERS:=}"

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work/in" "$work/rtl" "$work/synth_stages" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib" "$work/rtl" "$work/reports"

libs=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
    name=$(basename "$lib" .gz)
    if [[ $lib == *.gz ]]; then
        gzip -dc "$(realpath "$lib")" > "$work/in/lib/$name"
    else
        cp "$(realpath "$lib")" "$work/in/lib/$name"
    fi
    libs+=("in/lib/$name")
done

# ------------------------------------------------------------------
# Mutated copy
# ------------------------------------------------------------------

# The write enable of one checkpoint is stuck at 1; the generate loop
# shares the line, so the stuck term is tied to the loop index.
cp "$RTL_DIR"/*.sv "$work/rtl/"
stack="$work/rtl/btb_return_stack.sv"
original="checkpoint_write & (checkpoint_id == ID_WIDTH'(i))"
stuck="(checkpoint_write | (ID_WIDTH'(i) == ID_WIDTH'($MUTANT_CHECKPOINT))) \& (checkpoint_id == ID_WIDTH'(i))"
if [[ $(grep -cF "$original" "$stack") != 1 ]]; then
    echo "mutant_equiv: the checkpoint enable is not found once in $stack"
    exit 5
fi
sed -i "s/checkpoint_write & (checkpoint_id == ID_WIDTH'(i))/$stuck/" "$stack"
grep -n "ID_WIDTH'($MUTANT_CHECKPOINT)" "$stack"

reference=()
mutant=()
for file in "$RTL_DIR"/*.sv; do
    reference+=("$(realpath "$file")")
    mutant+=("$work/rtl/$(basename "$file")")
done

# ------------------------------------------------------------------
# Netlist of the mutant
# ------------------------------------------------------------------

env RTL_FILES="${mutant[*]}" SYNTH_THREADS="$THREADS" SYNTH_STAGES="$work/synth_stages" \
    SYNTH_REPORT="$work/reports/synth.rpt" SYNTH_STAT="$work/reports/synth_stat.rpt" \
    SYNTH_NETLIST="$work/synth.v" gatesyn tools/synth.tcl > "$work/synth.log" 2>&1 || {
    tail -20 "$work/synth.log"
    echo "mutant_equiv: synthesis of the mutant failed"
    exit 5
}
head -3 "$work/reports/synth.rpt"

# ------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------

# Scan outputs are taken off both sides: the chains are not in the RTL.
gatesyn ref --top "$TOP" -G "RAS_DEPTH=$RAS_DEPTH" \
    $(printf -- '--lib %s ' "${libs[@]/#/$work/}") \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "${reference[@]}"

python3 - "$work/synth.v" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+btb\s*\(([^;]*)\);", text)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("mutant_equiv: no scan_out output in the netlist")
open(sys.argv[2], "w").write(text)
PY

cp -r "$work/synth_stages" "$work/in/stages"

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------

# UNSET_REGISTERS, when given, sets unset_registers, which lets the
# registers that no reset sets power up as the check chooses.

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: reset"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: $RESET_CYCLES"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    if [[ -n $UNSET_REGISTERS ]]; then
        echo "unset_registers: $UNSET_REGISTERS"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "mutant_equiv: exit $status"
exit "$status"
