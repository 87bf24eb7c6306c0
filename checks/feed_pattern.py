#!/usr/bin/env python3
# ------------------------------------------------------------------
# feed_pattern.py  sign-off feed points against the chip's feed pattern
# ------------------------------------------------------------------

# The chip feeds the block at M7 points of one pattern: VDD and VSS on a
# common pitch, each VSS point at a fixed offset from a VDD point. A
# layout may choose where its VDD points fall in its die, not an offset of
# its own. This check reads the pattern from the flow settings and the feed
# points from a sign-off power fragment, and with a DEF also the core and
# the M7 straps. It fails when
# - a point is not on M7, or a net has no point,
# - the points of a net do not share one place on the pitch, or the VSS
#   points do not lie at the pattern's offset from the VDD points,
# - (with --def) a point of the pattern inside the core is missing from the
#   list, a listed point lies outside the core, or a point lies on no M7
#   strap of its own net.
# Any line or section that it cannot read is a failure.

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import read_settings
import power_sources

NETS = ("VDD", "VSS")
LAYER = "M7"
EPSILON = 1e-6


class CheckError(Exception):
    pass


def pattern(paths):
    """Pitch and VSS offset in um from the settings files."""
    values = read_settings.read(*paths)
    try:
        pitch = read_settings.number(values, "feed_pitch")
        offset = [float(value) for value in read_settings.words(values, "vss_feed_offset")]
    except (KeyError, ValueError) as error:
        raise CheckError(f"the settings give no feed_pitch and two-value vss_feed_offset ({error})")
    if pitch <= 0 or len(offset) != 2:
        raise CheckError(f"the settings give a pitch of {pitch} and an offset of {offset}")
    return pitch, tuple(offset)


def sources(path):
    """Feed points of each net from a power fragment: {net: [(x, y), ...]}."""
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path}: {error}")
    listed = data.get("power", {}).get("sources")
    if not isinstance(listed, dict):
        raise CheckError(f"{path}: no [power] sources")
    extra = sorted(set(listed) - set(NETS))
    if extra:
        raise CheckError(f"{path}: sources of unknown nets {', '.join(extra)}")
    points = {}
    for net in NETS:
        found = []
        for entry in listed.get(net, []):
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise CheckError(f"{path}: {net} entry {entry!r} is not [layer, x, y]")
            found.append((entry[0], float(entry[1]), float(entry[2])))
        points[net] = found
    return points


def phase(value, pitch):
    """Place of a coordinate on the pitch, in [0, pitch)."""
    place = value % pitch
    return 0.0 if abs(place - pitch) < EPSILON else place


def same(a, b, pitch):
    difference = abs(phase(a, pitch) - phase(b, pitch))
    return difference < EPSILON or abs(difference - pitch) < EPSILON


def pattern_faults(points, pitch, offset):
    """Faults of the listed points against the pattern, and the VDD place."""
    faults = []
    for net in NETS:
        if not points[net]:
            faults.append(f"{net} has no feed point")
        for layer, x, y in points[net]:
            if layer != LAYER:
                faults.append(f"{net} point ({x:.2f}, {y:.2f}) is on {layer}, not {LAYER}")
    if not points["VDD"]:
        return faults, None
    _, x0, y0 = points["VDD"][0]
    place = {"VDD": (x0, y0), "VSS": (x0 + offset[0], y0 + offset[1])}
    for net in NETS:
        px, py = place[net]
        for _, x, y in points[net]:
            if not (same(x, px, pitch) and same(y, py, pitch)):
                dx = phase(x - x0, pitch)
                dy = phase(y - y0, pitch)
                faults.append(f"{net} point ({x:.2f}, {y:.2f}) lies ({dx:.2f}, {dy:.2f}) um from the VDD lattice "
                              f"modulo {pitch:g} um; the pattern puts {net} at ({phase(px - x0, pitch):.2f}, "
                              f"{phase(py - y0, pitch):.2f})")
    return faults, place


# ------------------------------------------------------------------
# DEF: core and M7 straps
# ------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def m7_straps(text, scale):
    """M7 boxes in um of each supply net in SPECIALNETS."""
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not match:
        raise CheckError("the DEF has no SPECIALNETS section")
    boxes = {net: [] for net in NETS}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            if statement.strip():
                raise CheckError(f"unread SPECIALNETS statement: {statement.strip()[:80]}")
            continue
        net = words[1]
        # Each wire starts at ROUTED, FIXED, COVER or NEW: layer, width, options, points
        for wire in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            head = wire.split()
            if len(head) < 2:
                raise CheckError(f"unread wire of {net}: {wire.strip()[:80]}")
            layer, width = head[0], head[1]
            if layer != LAYER or net not in boxes:
                continue
            if not width.isdigit():
                raise CheckError(f"unread M7 wire of {net}: {wire.strip()[:80]}")
            half = int(width) / 2
            previous = None
            for x, y, _ in POINT.findall(wire):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    (ax, ay), (bx, by) = previous, (x, y)
                    if ax == bx:
                        box = (ax - half, min(ay, by), ax + half, max(ay, by))
                    elif ay == by:
                        box = (min(ax, bx), ay - half, max(ax, bx), ay + half)
                    else:
                        raise CheckError(f"diagonal M7 wire of {net}")
                    boxes[net].append(tuple(value / scale for value in box))
                previous = (x, y)
    return boxes


def layout_faults(def_path, points, pitch, place, lefs):
    text = Path(def_path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{def_path}: no UNITS DISTANCE MICRONS")
    try:
        die, core = power_sources.outline(text, power_sources.block_sizes(lefs))
    except power_sources.DefError as error:
        raise CheckError(f"{def_path}: {error}")
    straps = m7_straps(text, int(units.group(1)))
    faults = []
    left, bottom, right, top = core
    for net in NETS:
        if not straps[net]:
            faults.append(f"{net} has no M7 strap in the DEF")
        listed = {(round(x, 3), round(y, 3)) for _, x, y in points[net]}
        # Every point of the pattern inside the core, by the generator's rule
        px, py = place[net]
        x = die[0] + phase(px - die[0], pitch)
        wanted = set()
        while x <= right + EPSILON:
            y = die[1] + phase(py - die[1], pitch)
            while y <= top + EPSILON:
                if x >= left - EPSILON and y >= bottom - EPSILON:
                    wanted.add((round(x, 3), round(y, 3)))
                y += pitch
            x += pitch
        for x, y in sorted(wanted - listed):
            faults.append(f"{net} point ({x:.2f}, {y:.2f}) of the pattern lies inside the core and is not a source")
        for x, y in sorted(listed):
            if not (left <= x <= right and bottom <= y <= top):
                faults.append(f"{net} point ({x:.2f}, {y:.2f}) lies outside the core")
            if not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in straps[net]):
                faults.append(f"{net} point ({x:.2f}, {y:.2f}) lies on no M7 strap of {net}")
    return faults, core


def main():
    parser = argparse.ArgumentParser(description="Feed points of a power fragment against the chip's feed pattern.")
    parser.add_argument("--pattern", nargs="+", required=True,
                        help="settings files with feed_pitch and vss_feed_offset, a later one replacing an earlier one")
    parser.add_argument("--sources", required=True, help="sign-off power fragment with [power] sources")
    parser.add_argument("--def", dest="def_file", help="layout DEF with the grid, for the core and the M7 straps")
    parser.add_argument("--lef", nargs="+", help="LEFs of the macros, for the core (default: the generator's)")
    args = parser.parse_args()
    try:
        pitch, offset = pattern(args.pattern)
        points = sources(args.sources)
        faults, place = pattern_faults(points, pitch, offset)
        core = None
        if args.def_file and place:
            lefs = args.lef or sorted(Path().glob(power_sources.MACRO_LEFS))
            more, core = layout_faults(args.def_file, points, pitch, place, [str(lef) for lef in lefs])
            faults += more
    except (CheckError, SystemExit) as error:
        print(f"feed_pattern: FAIL {error}")
        return 1
    counts = ", ".join(f"{len(points[net])} {net}" for net in NETS)
    print(f"feed_pattern: pattern pitch {pitch:g} um, VSS at ({offset[0]:+g}, {offset[1]:+g}) um from VDD; "
          f"{args.sources}: {counts} points")
    if place:
        print(f"feed_pattern: VDD at ({phase(place['VDD'][0], pitch):.2f}, {phase(place['VDD'][1], pitch):.2f}) "
              f"modulo the pitch")
    if core:
        print(f"feed_pattern: core {' '.join(f'{value:.2f}' for value in core)} um from {args.def_file}")
    elif args.def_file:
        print("feed_pattern: the DEF was not read, as the points have no VDD place")
    for fault in faults:
        print(f"feed_pattern: {fault}")
    if faults:
        print(f"feed_pattern: FAIL {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print("feed_pattern: PASS every point on the pattern" + (", inside the core and on an M7 strap of its net"
                                                            if core else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
