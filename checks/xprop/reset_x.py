#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_x.py  no unknown control output after reset
# ------------------------------------------------------------------

import argparse
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from simulation import CheckError, macro_models, netlist_vt_tags, simulate, write_cell_models  # noqa: E402

BENCH = Path(__file__).resolve().parent / "reset_x_bench.sv"
SUMMARY = re.compile(r"^RESET_X summary (.*)$", re.M)
UNKNOWN = re.compile(r"^RESET_X unknown .*$", re.M)

# A run that moved less traffic than this has not exercised the design
MINIMUM_TRAFFIC = {"redirects": 3, "fetches": 100, "retires": 50, "updates": 12}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL sources of btb")
    parser.add_argument("--ras-depth", nargs="+", type=int, default=[], help="RAS_DEPTH of each RTL run")
    parser.add_argument("--netlist", nargs="+", default=[], help="gate-level netlists of btb")
    parser.add_argument("--stitched", action="store_true",
                        help="the netlists carry scan chains, so scan_out shows flop contents")
    parser.add_argument("--name", default="", help="suffix of the figure names")
    parser.add_argument("--work", default="build/reset_x")
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    parser.add_argument("--damaged", action="store_true",
                        help="check a copy of the RTL whose epoch register has lost its reset")
    return parser.parse_args()


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def package_first(files):
    """Packages are compiled ahead of the modules that import them."""
    def is_package(name):
        return re.search(r"^\s*package\s+\w+\s*;", Path(name).read_text(), re.M) is not None
    return sorted(files, key=lambda name: not is_package(name))


def write_top(work, name, ras_depth, cycles, check_scan_out):
    path = work / f"{name}_top.sv"
    path.write_text(f"module reset_x_top;\n"
                    f"  reset_x_bench #(.RAS_DEPTH({ras_depth}), .CYCLES({cycles}),"
                    f" .CHECK_SCAN_OUT({int(check_scan_out)})) bench ();\n"
                    f"endmodule\n")
    return path


def run_case(arguments, work, name, design_files, ras_depth, check_scan_out):
    texts = "".join(Path(source).read_text() for source in design_files)
    cells = write_cell_models(work / f"{name}_cells.v", netlist_vt_tags(texts))
    top = write_top(work, name, ras_depth, arguments.cycles, check_scan_out)
    files = [cells, *macro_models(), *design_files, BENCH, top]
    start = time.monotonic()
    code, output, log = simulate("reset_x_top", files, work, name, arguments.timeout)
    seconds = time.monotonic() - start

    failures = []
    summary = SUMMARY.search(output)
    if code != 0:
        failures.append(f"simulator exit code {code}, see {log}")
    if summary is None:
        failures.append(f"no summary line in {log}")
        return failures, {}, seconds
    counts = {key: int(value) for key, value in re.findall(r"(\w+)=(-?\d+)", summary.group(1))}
    if counts.get("unknown", 1) != 0:
        failures.append(f"{counts.get('unknown')} unknown values at the outputs after reset")
        failures += [line for line in UNKNOWN.findall(output)]
    for key, least in MINIMUM_TRAFFIC.items():
        if counts.get(key, 0) < least:
            failures.append(f"only {counts.get(key, 0)} {key}, at least {least} expected")
    if counts.get("edges", 0) < arguments.cycles:
        failures.append(f"ran {counts.get('edges', 0)} of {arguments.cycles} cycles")
    return failures, counts, seconds


def run_cases(arguments):
    work = Path(arguments.work)
    cases = []
    if arguments.rtl:
        rtl = package_first(arguments.rtl)
        cases += [(f"rtl_ras{depth}", rtl, depth, True) for depth in arguments.ras_depth]
    for netlist in arguments.netlist:
        cases.append((f"netlist_{Path(netlist).stem}", [netlist], 0, not arguments.stitched))
    if not cases:
        print("FAIL nothing to simulate: give --rtl with --ras-depth, or --netlist")
        return 1

    suffix = f"_{arguments.name}" if arguments.name else ""
    failed = 0
    total_unknown = 0
    for name, files, depth, check_scan_out in cases:
        try:
            missing = [file for file in files if not Path(file).is_file()]
            if missing:
                raise CheckError(f"missing input {' '.join(missing)}")
            failures, counts, seconds = run_case(arguments, work, name, files, depth, check_scan_out)
        except CheckError as error:
            failures, counts, seconds = [str(error)], {}, 0.0
        total_unknown += counts.get("unknown", 0)
        print(f"FIGURE reset_x_unknown_{name}{suffix} {counts.get('unknown', 'none')}")
        print(f"FIGURE reset_x_checked_edges_{name}{suffix} {counts.get('checked', 0)}")
        for key in ("fetches", "hits", "taken", "returns", "redirects", "retires", "updates"):
            print(f"FIGURE reset_x_{key}_{name}{suffix} {counts.get(key, 0)}")
        verdict = "FAIL" if failures else "PASS"
        print(f"{verdict} {name}{suffix}: {counts.get('checked', 0)} edges checked in {seconds:.0f} s"
              + ("" if check_scan_out else ", scan_out not checked because the chains drive it"))
        for failure in failures:
            print(f"    {failure}")
        failed += bool(failures)

    print(f"FIGURE reset_x_unknown{suffix} {total_unknown}")
    arguments.unknown_total = total_unknown
    if not arguments.damaged:
        print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


# ------------------------------------------------------------------
# Damaged copy of the RTL
# ------------------------------------------------------------------

# The epoch bit is control state that every prediction carries, so
# without its reset the first valid fetch output is unknown.
DAMAGE_FILE = "btb_inflight.sv"
DAMAGE = (re.compile(r"(if \(reset\) begin\n\s+epoch <= )1'b0;"), r"\1epoch;")


def damaged_test(arguments):
    work = Path(arguments.work) / "damaged"
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    copies = []
    for source in arguments.rtl:
        copy = work / "rtl" / Path(source).name
        shutil.copy(source, copy)
        copies.append(str(copy))
    target = work / "rtl" / DAMAGE_FILE
    text = target.read_text() if target.is_file() else ""
    damaged, count = DAMAGE[0].subn(DAMAGE[1], text)
    if count != 1:
        print(f"FAIL the epoch reset was not found once in {DAMAGE_FILE} ({count} matches)")
        print("0 passed, 1 failed")
        return 1
    target.write_text(damaged)

    arguments.rtl = copies
    arguments.netlist = []
    arguments.work = str(work)
    arguments.name = "damaged"
    status = run_cases(arguments)
    unknown = getattr(arguments, "unknown_total", 0)
    if status != 0 and unknown > 0:
        print(f"ok: the check failed on the damaged RTL with {unknown} unknown values")
        print("1 passed, 0 failed")
        return 0
    print("WRONG: the check did not report unknown outputs on the damaged RTL")
    print("0 passed, 1 failed")
    return 1


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    if arguments.damaged:
        return damaged_test(arguments)
    return run_cases(arguments)


if __name__ == "__main__":
    sys.exit(main())
