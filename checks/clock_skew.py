#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_skew.py  clock spread over all sinks at every corner
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE / "clock_skew.tcl"
CORNERS = ("ss", "tt", "ff")
MACRO_SINKS = 10


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock arrival spread over every register and macro clock pin.")
    parser.add_argument("--database", required=True, help="layout database (.odb) or DEF")
    parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics per corner; placement estimates otherwise")
    parser.add_argument("--ideal", action="store_true",
                        help="keep the clocks ideal, for a layout without a clock tree")
    parser.add_argument("--limit", type=float, default=80.0, help="largest spread in ps")
    parser.add_argument("--macros", type=int, default=MACRO_SINKS, help="macro clock pins expected")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--work", default="build/clock_skew")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per corner")
    parser.add_argument("--damaged", action="store_true",
                        help="check a copy of the DEF with one macro clock pin taken off the clock net")
    return parser.parse_args()


# ------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------

def corner_libraries(corner):
    """The slow-corner Liberty files of the flow, mapped to the corner's own."""
    cell_libraries = os.environ.get("CELL_LIBS", "").split()
    macro_libraries = os.environ.get("MACRO_LIBS", "").split()
    if not cell_libraries or not macro_libraries:
        raise CheckError("CELL_LIBS and MACRO_LIBS must name the slow-corner Liberty files")
    found = []
    for library in cell_libraries:
        if corner == "ss":
            matches = [library] if Path(library).is_file() else []
        else:
            pattern = re.sub(r"_SS_nldm_\d+", f"_{corner.upper()}_nldm_*", glob.escape(library))
            matches = glob.glob(pattern)
        if len(matches) != 1:
            raise CheckError(f"no single {corner.upper()} Liberty file for {library}: {matches}")
        found.append(matches[0])

    # The macros have a typical view only, the same at every corner
    return found + macro_libraries


# ------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------

def run_corner(arguments, corner, spef, work):
    table = work / f"arrivals_{corner}.txt"
    table.unlink(missing_ok=True)
    command = shlex.split(os.environ.get("PNR_RUN", "")) + [str(SCRIPT)]
    if len(command) < 2:
        raise CheckError("PNR_RUN is not set; it names the layout tool command that runs a Tcl script")
    environment = dict(os.environ, SKEW_DATABASE=str(arguments.database), SKEW_CORNER=corner,
                       SKEW_LIBS=" ".join(corner_libraries(corner)), SKEW_SPEF=spef or "",
                       SKEW_IDEAL="1" if arguments.ideal else "0", SKEW_OUT=str(table),
                       SKEW_CLOCK_PORT=arguments.clock_port)
    environment.setdefault("THREADS", "4")
    log = work / f"arrivals_{corner}.log"
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"corner {corner} ran past {arguments.timeout} s")
    except OSError as error:
        raise CheckError(f"layout tool did not start: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"corner {corner}: layout tool exit code {result.returncode}, see {log}")
    if not table.is_file():
        raise CheckError(f"corner {corner}: no arrival table, see {log}")
    return parse_table(table)


def parse_table(path):
    sinks = {"register": [], "macro": []}
    unclocked = []
    direct = 0
    spares = 0
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "corner":
            continue
        if words[0] == "sink" and len(words) == 6 and words[1] in sinks:
            try:
                early, late = float(words[2]), float(words[3])
            except ValueError:
                raise CheckError(f"{path}:{number}: arrival not understood: {line}")
            sinks[words[1]].append((early, late, words[5]))
            direct += words[4] == "1"
        elif words[0] == "unclocked" and len(words) == 3:
            unclocked.append(f"{words[1]} {words[2]}")
        elif words[0] == "spare" and len(words) == 3:
            spares += 1
        elif words[0] == "end" and len(words) == 3:
            ended = True
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    if not ended:
        raise CheckError(f"{path} ends early")
    if spares:
        print(f"    {path.name}: {spares} spare flops with their clock tied left out")
    return sinks, unclocked, direct


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def check(arguments, name=""):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    spef_files = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not Path(path).is_file():
            raise CheckError(f"--spef {item}: give CORNER=FILE with an existing file and corner ss, tt or ff")
        spef_files[corner] = path
    if spef_files and set(spef_files) != set(CORNERS):
        raise CheckError(f"parasitics given for {sorted(spef_files)} only, not for every corner")
    if not Path(arguments.database).is_file():
        raise CheckError(f"missing layout {arguments.database}")

    suffix = f"_{name}" if name else ""
    failures = []
    print(f"FIGURE clock_skew_mode{suffix} {'ideal' if arguments.ideal else 'propagated'}")
    print(f"FIGURE clock_skew_parasitics{suffix} {'spef' if spef_files else 'placement_estimate'}")
    worst = None
    for corner in CORNERS:
        sinks, unclocked, direct = run_corner(arguments, corner, spef_files.get(corner), work)
        everything = sinks["register"] + sinks["macro"]
        if not sinks["register"]:
            raise CheckError(f"corner {corner}: no register clock pins found")
        latest = max(everything, key=lambda sink: sink[1])
        earliest = min(everything, key=lambda sink: sink[0])
        spread = latest[1] - earliest[0]
        late_spread = latest[1] - min(sink[1] for sink in everything)
        mean = sum(sink[1] for sink in sinks["register"]) / len(sinks["register"])
        macro_late = max((sink[1] for sink in sinks["macro"]), default=float("nan"))
        worst = spread if worst is None else max(worst, spread)

        print(f"FIGURE clock_sinks_registers_{corner}{suffix} {len(sinks['register'])}")
        print(f"FIGURE clock_sinks_macros_{corner}{suffix} {len(sinks['macro'])}")
        print(f"FIGURE clock_arrival_min_{corner}{suffix} {earliest[0]:.1f}")
        print(f"FIGURE clock_arrival_max_{corner}{suffix} {latest[1]:.1f}")
        print(f"FIGURE clock_arrival_register_mean_{corner}{suffix} {mean:.1f}")
        print(f"FIGURE clock_arrival_macro_max_{corner}{suffix} {macro_late:.1f}")
        print(f"FIGURE clock_spread_late_{corner}{suffix} {late_spread:.1f}")
        print(f"FIGURE clock_skew_{corner}{suffix} {spread:.1f}")
        print(f"    {corner}: latest {latest[1]:.1f} ps at {latest[2]}, earliest {earliest[0]:.1f} ps at {earliest[2]}")

        if len(sinks["macro"]) != arguments.macros:
            failures.append(f"{corner}: {len(sinks['macro'])} macro clock pins, {arguments.macros} expected")
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} sinks without a clock arrival, first {unclocked[0]}")
        if direct and not arguments.ideal:
            failures.append(f"{corner}: {direct} sinks hang on the {arguments.clock_port} port net, "
                            "so there is no clock tree to measure")
        if spread > arguments.limit:
            failures.append(f"{corner}: spread {spread:.1f} ps, early to late with derates, "
                            f"above the {arguments.limit:g} ps limit")

    print(f"FIGURE clock_skew{suffix} {worst:.1f}")
    return failures


def damaged_test(arguments):
    """Takes one macro clock pin off the clock net of a DEF copy, and
    passes only when the check fails on the missing sink."""
    work = Path(arguments.work) / "damaged"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    source = Path(arguments.database)
    if source.suffix != ".def" or not source.is_file():
        print(f"FAIL the damaged test needs a DEF, not {source}")
        print("0 passed, 1 failed")
        return 1
    text = source.read_text()
    nets = text.find("\nNETS ")
    pattern = re.compile(r"(\n\s*- " + re.escape(arguments.clock_port) + r"\b[^;]*?)\(\s*(\S*memory\S*)\s+clk\s*\)")
    match = pattern.search(text, nets)
    if nets < 0 or match is None:
        print(f"FAIL no macro clock pin found on net {arguments.clock_port} in {source}")
        print("0 passed, 1 failed")
        return 1
    damaged = text[:match.start()] + match.group(1) + text[match.end():]
    copy = work / "damaged.def"
    copy.write_text(damaged)

    arguments.database = str(copy)
    arguments.work = str(work)
    try:
        failures = check(arguments, "damaged")
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    if any("macro clock pins" in failure for failure in failures):
        print(f"ok: the check failed with the clock pin of {match.group(2)} taken off the clock net")
        print("1 passed, 0 failed")
        return 0
    print("WRONG: the check did not miss the macro clock pin")
    print("0 passed, 1 failed")
    return 1


def main():
    arguments = parse_arguments()
    if arguments.damaged:
        return damaged_test(arguments)
    try:
        failures = check(arguments)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock skew: {'FAIL' if failures else 'PASS'} against {arguments.limit:g} ps")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
