#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py  M7 feed points of the grid from a DEF
# ------------------------------------------------------------------

import argparse
import glob
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import read_settings

NETS = ("VDD", "VSS")
LAYER = "M7"

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DIEAREA = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", re.M)
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
LEF_BLOCK = re.compile(r"^\s*CLASS\s+BLOCK\b", re.M)
MACRO_LEFS = "build/platform/asap7_m7/lef/fakeram*.lef"


class DefError(Exception):
    pass


def block_sizes(lef_files):
    """Width and height in um of every CLASS BLOCK macro in the LEFs."""
    sizes = {}
    for path in lef_files:
        for name, body in LEF_MACRO.findall(Path(path).read_text()):
            size = LEF_SIZE.search(body)
            if LEF_BLOCK.search(body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_blocks(text, sizes, scale):
    """Boxes in um of the placed blocks of the DEF's COMPONENTS."""
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    boxes = []
    for name, master, attributes in COMPONENT.findall(section.group(1) if section else ""):
        place = PLACEMENT.search(attributes)
        if master not in sizes:
            # Only a block carries a halo here, so one without a LEF would shrink the core unseen
            if "HALO" in attributes:
                raise DefError(f"{name} has a halo but its master {master} is in no LEF given")
            continue
        if not place:
            raise DefError(f"block {name} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return boxes


def outline(text, sizes):
    """Die and core boxes in um; the core is the box around the rows and the placed blocks."""
    units, die = UNITS.search(text), DIEAREA.search(text)
    if not units or not die:
        raise DefError("no UNITS DISTANCE MICRONS or rectangular DIEAREA")
    scale = int(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    rows = [tuple(map(int, row)) for row in ROW.findall(text)]
    if len(rows) < 2:
        raise DefError("fewer than two horizontal rows, so the core is unknown")

    # Rows abut, so the row height is the least spacing between them
    heights = sorted({y for _, y, _, _ in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    boxes = [(x / scale, y / scale, (x + count * step) / scale, (y + height) / scale) for x, y, count, step in rows]
    boxes += placed_blocks(text, sizes, scale)
    core_box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
    if not (die_box[0] <= core_box[0] and die_box[1] <= core_box[1]
            and core_box[2] <= die_box[2] and core_box[3] <= die_box[3]):
        raise DefError("rows or blocks reach outside the die")
    return die_box, core_box


def first_points(paths):
    """Pitch and the (x, y) of a point of each net from the die origin, as the
    grid settings give them: the VDD point, and the VSS point at the chip
    pattern's offset from it, or release 3.0's points off the pattern."""
    values = read_settings.read(*paths)
    try:
        pitch = read_settings.number(values, "feed_pitch")
        vdd = (read_settings.number(values, "vdd_feed"), read_settings.number(values, "vdd_feed_y"))
        if "vss_feed" in values or "vss_feed_y" in values:
            raise DefError("the settings place VSS feed points of their own")
        if "vss_feed_off_pattern" in values:
            vss = tuple(float(value) for value in read_settings.words(values, "vss_feed_off_pattern"))
        else:
            offset = [float(value) for value in read_settings.words(values, "vss_feed_offset")]
            if len(offset) != 2:
                raise DefError(f"vss_feed_offset holds {len(offset)} values, not 2")
            vss = (vdd[0] + offset[0], vdd[1] + offset[1])
    except KeyError as error:
        raise DefError(f"the settings give no {error.args[0]}")
    except ValueError as error:
        raise DefError(f"a feed setting is not a number: {error}")
    if pitch <= 0 or len(vss) != 2:
        raise DefError(f"pitch {pitch} and VSS point {vss} cannot place the points")
    return pitch, {"VDD": vdd, "VSS": vss}


def feed_points(die_box, core_box, pitch, first):
    """Every point of each net's lattice inside the core, pitch apart, from
    the lowest place on the die of its first point."""
    left, bottom, right, top = core_box
    points = {}
    for net, offset in first.items():
        found = []
        y = die_box[1] + offset[1] % pitch
        while y <= top:
            x = die_box[0] + offset[0] % pitch
            while x <= right:
                if x >= left and y >= bottom:
                    found.append((x, y))
                x += pitch
            y += pitch
        points[net] = found
    return points


def fragment(points, source, name="btb.power.toml"):
    rule = "# " + "-" * 66
    lines = [rule,
             f"# {name}  M7 feed points of the btb power grid",
             rule,
             "",
             f"# Generated by scripts/power_sources.py from {source}. Do not edit.",
             "",
             "[power]"]
    for net, found in points.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:7.2f}, {y:7.2f}],' for x, y in found]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the M7 feed points inside the core as a TOML fragment.")
    parser.add_argument("def_file", help="floorplan DEF, with its rows and placed macros")
    parser.add_argument("--lef", nargs="+", help=f"LEFs of the macros (default: {MACRO_LEFS})")
    parser.add_argument("--out", help="file to write (default: print)")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="grid settings files with the feed pattern and the VDD point, a later one "
                             "replacing an earlier one's values")
    parser.add_argument("--name", default="btb.power.toml", help="file name in the written header")
    args = parser.parse_args()
    try:
        pitch, first = first_points(args.settings)
        lef_files = args.lef or sorted(glob.glob(MACRO_LEFS))
        die_box, core_box = outline(Path(args.def_file).read_text(), block_sizes(lef_files))
        points = feed_points(die_box, core_box, pitch, first)
        empty = [net for net, found in points.items() if not found]
        if empty:
            raise DefError(f"no {' or '.join(empty)} point lies inside the core")
    except (OSError, DefError) as error:
        print(f"power_sources: {args.def_file}: {error}", file=sys.stderr)
        return 1

    text = fragment(points, args.def_file, args.name)
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    core = " ".join(f"{value:.2f}" for value in core_box)
    counts = ", ".join(f"{len(found)} {net}" for net, found in points.items())
    print(f"power_sources: core {core} um, {counts} points", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
