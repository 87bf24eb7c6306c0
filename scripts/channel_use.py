#!/usr/bin/env python3
# ------------------------------------------------------------------
# channel_use.py  signal wiring in the pin channels of a macro band
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROUTE = re.compile(r"\b(M4|M5) \( (\d+) (\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {name} section")
    return match.group(1)


def label(name):
    """Bank and column of a macro, from its instance name."""
    bank = re.search(r"bank\[(\d+)\]", name)
    slot = re.search(r"slot_memories\[(\d+)\]", name)
    half = re.search(r"memory_(low|high)$", name)
    column = f"slot {slot.group(1)}" if slot else f"tag {half.group(1)}" if half else name
    return f"bank {bank.group(1) if bank else '?'} {column}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--width", type=float, default=16.72, help="macro width in um")
    parser.add_argument("--height", type=float, default=42.0, help="macro height in um")
    parser.add_argument("--pitch", type=float, default=0.048, help="M5 track pitch in um")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = sorted((int(x) / units, int(y) / units, orient, name.replace("\\", ""))
                    for name, x, y, orient in re.findall(
                        rf"-\s+(\S+)\s+{arguments.macro}\s.*?\(\s*(\d+)\s+(\d+)\s*\)\s*(\S+)",
                        section(text, "COMPONENTS")))
    if not macros:
        raise SystemExit(f"no {arguments.macro} in the DEF")

    # A channel lies between a macro facing its pins east (FN) and the next
    # one facing them west (N)
    channels = [(left[0] + arguments.width, right[0], left[1], left[3], right[3])
                for left, right in zip(macros, macros[1:]) if left[2] == "FN" and right[2] == "N"]
    wires = [(match.group(1), int(match.group(2)) / units, int(match.group(3)) / units,
              match.group(4), match.group(5)) for match in ROUTE.finditer(section(text, "NETS"))]

    print(f"{'channel':34s} {'width':>6s} {'M5 tracks':>12s} {'M5 um':>7s} {'M4 um':>7s}")
    for x0, x1, bottom, left, right in channels:
        top = bottom + arguments.height
        tracks, m5, m4 = set(), 0.0, 0.0
        for layer, ax, ay, bx, by in wires:
            bx = ax if bx == "*" else int(bx) / units
            by = ay if by == "*" else int(by) / units
            if layer == "M5" and ax == bx and x0 < ax < x1 and max(ay, by) > bottom:
                tracks.add(round(ax, 3))
                m5 += abs(by - ay)
            if layer == "M4" and ay == by and bottom < ay < top and min(ax, bx) < x1 and max(ax, bx) > x0:
                m4 += min(max(ax, bx), x1) - max(min(ax, bx), x0)
        available = int(round((x1 - x0) / arguments.pitch))
        name = f"{label(left)} | {label(right)}"
        print(f"{name:34s} {x1 - x0:6.2f} {len(tracks):5d} of {available:4d} {m5:7.0f} {m4:7.0f}")
    if len(channels) != 6:
        print(f"channel_use: FAIL, {len(channels)} channels, not 6", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
