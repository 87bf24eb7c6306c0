#!/usr/bin/env bash
# ------------------------------------------------------------------
# dry_run_test.sh  make -n of every top-level target starts no tool
# ------------------------------------------------------------------
#
# make runs a recipe line that names $(MAKE) even under -n, so a line that
# also calls a tool starts it in a dry run. This puts stubs of the tools
# first on PATH, each of which records its call and fails, and runs make -n
# on each target: by default every .PHONY target of the project's
# Makefile, or of the makefile given with --makefile. Each target runs twice: as it stands, and with every other
# .PHONY target taken as up to date (-o), so that its own recipe is reached
# even where a prerequisite's plan stops at a layout that a fresh checkout
# lacks. The derived platform is made first, since make -n stops short of
# every recipe without it. A target passes when no stub was called in
# either run, make -n ended within its time, and make -n either succeeded
# or stopped only because a file under build/ that only a real run makes
# is missing (a fresh checkout has no layouts); any other error of make
# fails the target.
#
#   scripts/dry_run_test.sh [--root DIR] [--work DIR] [--makefile FILE] [TARGET ...]
#
# The stubs are the sign-off command, openroad, yosys, klayout, python3 and
# the synthesis, layout, equivalence and simulation tools that the make
# include names. The last line reads 'N passed, N failed'.

set -uo pipefail

# Run alike from a shell and from a make recipe
unset MAKEFLAGS MFLAGS MAKELEVEL

root=.
work=build/dry_run
makefile=
while [ $# -gt 0 ]; do
    case "$1" in
        --root) root="$2"; shift 2 ;;
        --work) work="$2"; shift 2 ;;
        --makefile) makefile="$2"; shift 2 ;;
        --) shift; break ;;
        -*) echo "dry_run_test: unknown option $1"; exit 2 ;;
        *) break ;;
    esac
done
root="$(cd "$root" && pwd)" || { echo "dry_run_test: FAIL no folder $root"; exit 1; }
mkdir -p "$work" && work="$(cd "$work" && pwd)" || { echo "dry_run_test: FAIL cannot make $work"; exit 1; }
limit="${DRY_RUN_SECONDS:-120}"
if [ -n "$makefile" ]; then
    makefile="$(cd "$(dirname "$makefile")" && pwd)/$(basename "$makefile")"
    [ -f "$makefile" ] || { echo "dry_run_test: FAIL no makefile $makefile"; exit 1; }
    file_option=(-f "$makefile")
else
    file_option=()
fi

# ------------------------------------------------------------------
# Derived platform
# ------------------------------------------------------------------

# Without the platform derived from the kit, make -n stops at the first
# stage of every layout and never reaches the recipes under test, so it is
# made first, for real and before any stub is in place
make -C "$root" -s --no-print-directory platform > "$work/platform.log" 2>&1 \
    || { tail -5 "$work/platform.log"; echo "dry_run_test: FAIL make platform"; exit 1; }

# ------------------------------------------------------------------
# Stubs
# ------------------------------------------------------------------

project_tools="$(make -C "$root" "${file_option[@]}" -s --no-print-directory \
    --eval 'dry-run-tools: ; @echo $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL)' dry-run-tools)" \
    || { echo "dry_run_test: FAIL the Makefile in $root does not read"; exit 1; }
if [ "$(echo "$project_tools" | wc -w)" -ne 4 ]; then
    echo "dry_run_test: FAIL the make include names '$project_tools', not four tools"; exit 1
fi
tools="signoff openroad yosys klayout python3 $project_tools"

rm -rf "$work/stubs" "$work/logs" && mkdir -p "$work/stubs" "$work/logs"
calls="$work/calls.txt"
: > "$calls"
for tool in $tools; do
    printf '#!/bin/sh\necho "%s $*" >> "$DRY_RUN_CALLS"\nexit 1\n' "$tool" > "$work/stubs/$tool"
    chmod +x "$work/stubs/$tool"
done
stub_path="$work/stubs:$PATH"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

phony="$(env PATH="$stub_path" DRY_RUN_CALLS="$calls" make -C "$root" "${file_option[@]}" -pq --no-print-directory \
    dry-run-no-such-target 2>/dev/null | sed -n 's/^\.PHONY: //p' | tr ' ' '\n' | sort -u | grep .)"
if [ -s "$calls" ]; then
    echo "dry_run_test: FAIL reading the Makefile started: $(head -3 "$calls")"; exit 1
fi
if [ -z "$phony" ]; then
    echo "dry_run_test: FAIL no .PHONY target found in $root/Makefile"; exit 1
fi
if [ $# -gt 0 ]; then
    targets="$*"
else
    targets="$phony"
fi

# ------------------------------------------------------------------
# Dry runs
# ------------------------------------------------------------------

passed=0
failed=0
start=$(date +%s)
for target in $targets; do
    # Once as it stands, and once with every other .PHONY target taken as
    # up to date, so that the target's own recipe is reached even where a
    # prerequisite's plan stops at a layout that a fresh checkout lacks
    old="$(for other in $phony; do [ "$other" = "$target" ] || printf -- '-o %s ' "$other"; done)"
    verdict="PASS"
    detail=""
    for run in whole own; do
        : > "$calls"
        log="$work/logs/$target.$run.log"
        if [ "$run" = whole ]; then options=""; else options="$old"; fi
        # shellcheck disable=SC2086
        env PATH="$stub_path" DRY_RUN_CALLS="$calls" timeout "$limit" \
            make -C "$root" "${file_option[@]}" -n --no-print-directory $options "$target" > "$log" 2>&1
        status=$?
        # make's errors other than a missing build file and the failures
        # of the sub-makes that report it
        other="$(grep -E '^make(\[[0-9]+\])?: \*\*\* ' "$log" \
            | grep -v -E "\*\*\* No rule to make target 'build/" \
            | grep -v -E '\*\*\* \[[^]]*\] Error [0-9]+$' | head -1)"
        missing="$(grep -c -E "\*\*\* No rule to make target 'build/" "$log")"
        if [ "$status" -eq 124 ]; then
            verdict="FAIL"; detail="$detail; $run: make -n ran over ${limit} s"
        elif [ -s "$calls" ]; then
            verdict="FAIL"; detail="$detail; $run: $(wc -l < "$calls") tool calls, first: $(head -1 "$calls")"
        elif [ "$status" -ne 0 ] && { [ -n "$other" ] || [ "$missing" -eq 0 ]; }; then
            verdict="FAIL"; detail="$detail; $run: make -n failed (exit $status): ${other:-$(tail -1 "$log")}"
        else
            detail="$detail; $run: none (exit $status, $(wc -l < "$log") lines)"
        fi
    done
    echo "$verdict $target${detail/;/:}"
    if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "dry_run_test: $(echo $targets | wc -w) targets in $(( $(date +%s) - start )) s, stubs: $tools"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
