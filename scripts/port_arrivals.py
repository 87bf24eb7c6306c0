#!/usr/bin/env python3
# ------------------------------------------------------------------
# port_arrivals.py  port registers' clock against the mean, with hold buffers
# ------------------------------------------------------------------

"""Clock arrival of the registers behind each input port group, against
the mean arrival of all registers, with the port hold buffers of each
group.

The port budgets of the constraints count from the mean register clock
arrival, and the minimum input delay is 0, so a port register clocked
later than the mean needs that much more data delay on each bit to meet
hold. For each layout given, the script reads:

- the ends of each input port (flow/port_registers.tcl): port, instance,
  pin, cell;
- the sink arrivals of the clock skew check (checks/clock_skew.py, one
  file a corner): 'sink KIND EARLY LATE DIRECT PIN';
- the hold buffer list of the hold class report (flow/hold_classes.tcl):
  'NAME CLASS MODE STAGE CELL from PORT  slack S ps'.

A group is a port name without its bit index. Scan and reset ports are
left out, since they reach every register, and so are clock gate ends,
which the clock skew check does not list as sinks. Every line of every file must
parse, and every register end must have an arrival, or the script fails.
"""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

SINK = re.compile(r"^sink (register|macro) (-?[0-9.]+) (-?[0-9.]+) ([01]) (\S+)$")
HOLD = re.compile(r"^(\S+)\s+([a-f])\s+(func|shift)\s+(\S+)\s+(\S+)\s+(.*?)\s+slack (-?[0-9.]+) ps$")
SKIPPED = ("scan_en", "scan_in", "rst_n")


class InputError(Exception):
    pass


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_ends(path):
    ends = defaultdict(set)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            raise InputError(f"{path}:{number}: not 'port instance pin cell': {line!r}")
        port, instance, pin, cell = fields
        ends[group_of(port)].add((instance.replace("\\", ""), pin, cell))
    if not ends:
        raise InputError(f"{path}: no port ends")
    return ends


def read_arrivals(path):
    arrivals = {}
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("corner "):
            header = True
            continue
        if line.startswith(("spare ", "end unclocked")):
            continue
        if line.startswith("unclocked "):
            raise InputError(f"{path}:{number}: an unclocked sink: {line!r}")
        match = SINK.match(line)
        if not match:
            raise InputError(f"{path}:{number}: not a sink line: {line!r}")
        kind, early, _late, _direct, pin = match.groups()
        arrivals[pin.replace("\\", "").rsplit("/", 1)[0]] = (kind, float(early))
    if not header or not arrivals:
        raise InputError(f"{path}: no corner header or no sink")
    return arrivals


def read_hold(path):
    counts = defaultdict(lambda: defaultdict(int))
    text = Path(path).read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(text) if line.startswith("hold buffers "))
    except StopIteration:
        raise InputError(f"{path}: no 'hold buffers' line") from None
    total = int(text[start].split()[2].rstrip(","))
    listed = 0
    for number, line in enumerate(text[start + 1:], start + 2):
        if not line.strip() or line.startswith("FAIL"):
            continue
        match = HOLD.match(line)
        if not match:
            raise InputError(f"{path}:{number}: not a hold buffer line: {line!r}")
        listed += 1
        _name, klass, mode, stage, _cell, path_text, _slack = match.groups()
        port = re.match(r"from (\S+)$", path_text)
        if klass == "d" and mode == "func" and port:
            counts[group_of(port.group(1))][stage] += 1
    if listed != total:
        raise InputError(f"{path}: {listed} hold buffers listed, the report counts {total}")
    return counts


def layout_rows(name, ends_path, arrival_dir, hold_path, corners):
    ends = read_ends(ends_path)
    hold = read_hold(hold_path)
    rows = {}
    means = {}
    for corner in corners:
        arrivals = read_arrivals(Path(arrival_dir) / f"arrivals_{corner}.txt")
        registers = [early for kind, early in arrivals.values() if kind == "register"]
        mean = statistics.mean(registers)
        means[corner] = (len(registers), mean)
        for group, group_ends in ends.items():
            if group.startswith(SKIPPED):
                continue
            offsets = []
            for instance, _pin, cell in group_ends:
                if cell.startswith("ICG"):
                    continue
                if instance not in arrivals:
                    raise InputError(f"{name}: {instance}, an end of {group}, has no {corner} arrival")
                if arrivals[instance][0] == "register":
                    offsets.append(arrivals[instance][1] - mean)
            if offsets:
                rows.setdefault(group, {})[corner] = (len(offsets), statistics.median(offsets),
                                                      min(offsets), max(offsets))
    return rows, hold, means


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--layout", nargs=4, action="append", required=True,
                        metavar=("NAME", "ENDS", "ARRIVAL_DIR", "HOLD_REPORT"),
                        help="a layout: its name, port ends, clock skew work folder and hold class report")
    parser.add_argument("--corners", nargs="+", default=["ff", "ss"])
    arguments = parser.parse_args()

    try:
        layouts = [(name, *layout_rows(name, ends, arrivals, hold, arguments.corners))
                   for name, ends, arrivals, hold in arguments.layout]
    except (InputError, OSError, ValueError) as error:
        print(f"port arrivals: FAIL {error}")
        return 1

    for name, _rows, _hold, means in layouts:
        for corner in arguments.corners:
            count, mean = means[corner]
            print(f"{name} {corner}: mean early arrival of {count} registers {mean:.1f} ps")
    print()
    heading = "group".ljust(18) + "".join(
        f"{name + ' ' + corner + ' median':>22}" for name, *_ in layouts for corner in arguments.corners)
    heading += "".join(f"{name + ' hold':>16}" for name, *_ in layouts)
    print(heading)
    groups = sorted({group for _name, rows, _hold, _means in layouts for group in rows})
    for group in groups:
        line = f"{group:18s}"
        for _name, rows, _hold, _means in layouts:
            for corner in arguments.corners:
                if corner in rows.get(group, {}):
                    count, median, low, high = rows[group][corner]
                    line += f"{median:+8.1f} ({low:+5.1f},{high:+5.1f})".rjust(22)
                else:
                    line += "-".rjust(22)
        for _name, _rows, hold, _means in layouts:
            line += f"{sum(hold.get(group, {}).values()):16d}"
        print(line)
    print("\nmedian (min, max) of each group's registers' early clock arrival less the mean, in ps;")
    print("hold: port hold buffers of the group in every repair stage")
    print("port arrivals: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
