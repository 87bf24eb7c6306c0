#!/usr/bin/env bash
# ------------------------------------------------------------------
# prove.sh  checkpoint mutant proof, or its runs on damaged copies
# ------------------------------------------------------------------

set -euo pipefail

task=${1:?usage: prove.sh proof|damaged|damaged_output}
rtl_dir=${RTL_DIR:-rtl}
work=${WORK:-build/formal/checkpoint}
limit=${PROOF_LIMIT:-900}
depth=${RAS_DEPTH:-40}
here=$(cd "$(dirname "$0")" && pwd)

case $task in
    proof | damaged | damaged_output) ;;
    *) echo "prove: unknown task $task"; exit 2 ;;
esac

# Literal replacement that must match exactly once
replace_once() {
    python3 - "$@" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"prove: {old!r} is not found exactly once in {path}")
open(path, "w").write(text.replace(old, new))
PY
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work/src"
for name in btb_pkg btb_lookup btb_inflight btb_return_stack; do
    cp "$rtl_dir/$name.sv" "$work/src/"
done
cp "$here/clock_gate.sv" "$here/checkpoint_miter.sv" "$here/checkpoint_drive.sv" "$work/src/"
cp "$here/checkpoint.sby" "$work/"

# Mutant: the write enable of one checkpoint stuck at 1, under a name of
# its own so that both copies sit in one harness
mutant="$work/src/btb_return_stack_mutant.sv"
cp "$work/src/btb_return_stack.sv" "$mutant"
replace_once "$mutant" $'module btb_return_stack\n' $'module btb_return_stack_mutant\n'
replace_once "$mutant" \
    "checkpoint_write & (checkpoint_id == ID_WIDTH'(i))" \
    "(checkpoint_write | (ID_WIDTH'(i) == ID_WIDTH'(25))) & (checkpoint_id == ID_WIDTH'(i))"
replace_once "$work/checkpoint.sby" "top checkpoint_miter -G RAS_DEPTH=40" "top checkpoint_miter -G RAS_DEPTH=$depth"
replace_once "$work/checkpoint.sby" "top checkpoint_drive -G RAS_DEPTH=40" "top checkpoint_drive -G RAS_DEPTH=$depth"
replace_once "$work/checkpoint.sby" "timeout 1200" "timeout $limit"

# Damaged copies: the issue room lets a 33rd block in flight, or the
# mutant also writes checkpoint 1 in every cycle whatever the block ID,
# which a redirect to block 1 reads within a few cycles of reset
if [[ $task == damaged ]]; then
    replace_once "$work/src/btb_inflight.sv" \
        "(in_flight <= (ID_WIDTH+1)'(31 - n))" "(in_flight <= (ID_WIDTH+1)'(32 - n))"
fi
if [[ $task == damaged_output ]]; then
    replace_once "$mutant" \
        "(checkpoint_write | (ID_WIDTH'(i) == ID_WIDTH'(25))) & (checkpoint_id == ID_WIDTH'(i))" \
        "(ID_WIDTH'(i) == ID_WIDTH'(1)) | ((checkpoint_write | (ID_WIDTH'(i) == ID_WIDTH'(25))) & (checkpoint_id == ID_WIDTH'(i)))"
fi

diff "$rtl_dir/btb_return_stack.sv" "$mutant" || true
if [[ $task == damaged ]]; then
    diff "$rtl_dir/btb_inflight.sv" "$work/src/btb_inflight.sv" || true
fi

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------
log="$work/checkpoint_$task.log"
status=0
(cd "$work" && timeout --kill-after=30 $((limit + 120)) sby -f checkpoint.sby "$task") > "$log" 2>&1 || status=$?
grep -E 'summary|DONE' "$log" || true

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if [[ $task == proof ]]; then
    if [[ $status == 0 ]] && grep -q 'DONE (PASS, rc=0)' "$log" \
       && grep -q 'successful proof by k-induction' "$log"; then
        echo "CHECKPOINT PROOF PASS: mutant of checkpoint 25 gives the design's outputs ($rtl_dir)"
        exit 0
    fi
    echo "CHECKPOINT PROOF FAIL: no full proof (exit $status), see $log"
    exit 1
fi

# The output run counts only if every failed assertion is one of the
# two labelled output checks
trace=$(find "$work/checkpoint_$task" -name 'trace*.vcd' 2>/dev/null | head -1 || true)
failed=$(grep -o 'failed assertion .*' "$log" || true)
if [[ $task == damaged_output ]]; then
    outputs=$(grep -c -E '^failed assertion [^ ]*\.same_(top|filled) at ' <<< "$failed" || true)
    others=$(grep -c -v -E '^failed assertion [^ ]*\.same_(top|filled) at ' <<< "$failed" || true)
    [[ $outputs -gt 0 && $others == 0 ]] || failed=
fi
name=${task^^}
name=${name//_/ }
if [[ $status == 2 ]] && grep -q 'DONE (FAIL, rc=2)' "$log" && [[ -n $trace && -n $failed ]]; then
    echo "CHECKPOINT $name PASS: the proof fails on the damaged copy ($rtl_dir)"
    echo "$failed"
    echo "counterexample: $trace"
    exit 0
fi
echo "CHECKPOINT $name FAIL: the damaged copy gave no counterexample where required (exit $status), see $log"
exit 1
