#!/usr/bin/env python3
# ------------------------------------------------------------------
# strap_share.py  share of M6 and M7 tracks under power straps
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0
LAYERS = ("M6", "M7")
NETS = ("VDD", "VSS")


class ReadError(Exception):
    pass


# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

def lef_layer(text, name):
    body = re.search(r"^LAYER\s+" + name + r"\s*$(.*?)^END\s+" + name + r"\s*$", text, re.M | re.S)
    if not body:
        raise ReadError(f"the LEF has no layer {name}")
    body = re.sub(r"#[^\n]*", "", body.group(1))
    direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body)
    pitch = re.search(r"\bPITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if not (direction and pitch and width):
        raise ReadError(f"layer {name} lacks DIRECTION, PITCH or WIDTH")
    horizontal = direction.group(1) == "HORIZONTAL"
    # With two values, LEF gives the x pitch first; a horizontal layer's tracks step in y
    step = float(pitch.group(2) if pitch.group(2) and horizontal else pitch.group(1))

    spacing = [(0.0, [(0.0, float(value))]) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)[:1]]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if table:
        lengths = [float(value) for value in table.group(1).split()]
        spacing = []
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
            values = [float(value) for value in row.split()]
            spacing.append((values[0], list(zip(lengths, values[1:]))))
    if not spacing:
        raise ReadError(f"layer {name} has no spacing rule")
    return {"horizontal": horizontal, "pitch": step, "width": float(width.group(1)), "spacing": spacing}


def spacing_to(layer, width, length):
    """Spacing that a wire needs beside a strap of this width and run length."""
    row = [entries for least, entries in layer["spacing"] if width >= least][-1]
    return [value for least, value in row if length >= least][-1]


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def def_outline(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ReadError("no UNITS DISTANCE MICRONS or rectangular DIEAREA")
    scale = int(units.group(1))
    rows = [tuple(map(int, row)) for row in re.findall(
        r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", text, re.M)]
    if len(rows) < 2:
        raise ReadError("fewer than two horizontal rows, so the core is unknown")
    heights = sorted({y for _, y, _, _ in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(x for x, _, _, _ in rows) / scale, min(y for _, y, _, _ in rows) / scale,
            max(x + count * step for x, _, count, step in rows) / scale, (heights[-1] + height) / scale)
    return scale, tuple(int(value) / scale for value in die.groups()), core


def track_start(text, name, horizontal, scale):
    axis = "Y" if horizontal else "X"
    found = re.search(r"^\s*TRACKS\s+" + axis + r"\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+" + name + r"\b", text, re.M)
    return (int(found.group(1)) / scale, int(found.group(2)) / scale) if found else None


def strap_shapes(text, nets, scale):
    """Rectangles (layer, x0, y0, x1, y1) in um of the named special nets."""
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ReadError("no SPECIALNETS section")
    shapes = {net: [] for net in nets}
    for statement in re.split(r"(?m)^\s*-\s+", section.group(1))[1:]:
        tokens = re.findall(r"[()]|[^\s()]+", statement)
        if tokens[0] not in shapes:
            continue
        found = shapes[tokens[0]]
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, width = tokens[index + 1], int(tokens[index + 2]) / scale
                index += 3
                while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0]) / scale
                    y = points[-1][1] if values[1] == "*" else int(values[1]) / scale
                    points.append((x, y))
                    index = close + 1
                    # A via name, with an optional array, may follow a point
                    while index < len(tokens) and tokens[index] not in ("(", "+", "NEW", ";"):
                        index += 1
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    half = width / 2
                    if y0 == y1:
                        found.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                    elif x0 == x1:
                        found.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                    else:
                        raise ReadError(f"{tokens[0]} has a diagonal wire on {layer}")
            elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                index += 3
                values = []
                while index < len(tokens) and tokens[index] not in ("+", "NEW", ";"):
                    if tokens[index] not in ("(", ")"):
                        values.append(int(tokens[index]) / scale)
                    index += 1
                xs, ys = values[0::2], values[1::2]
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
            else:
                index += 1
    return shapes


# ------------------------------------------------------------------
# Track share
# ------------------------------------------------------------------

def share(layer, rectangles, core, start):
    """Percent of the track length inside the core that the straps take."""
    if layer["horizontal"]:
        across_low, across_high, along_low, along_high = core[1], core[3], core[0], core[2]
    else:
        across_low, across_high, along_low, along_high = core[0], core[2], core[1], core[3]
    pitch = layer["pitch"]
    offset, _ = start
    first = int((across_low - offset) // pitch) + 1 if across_low > offset else 0
    tracks = [offset + pitch * index for index in range(first, int((across_high - offset) // pitch) + 1)]
    tracks = [track for track in tracks if across_low <= track <= across_high]
    if not tracks:
        raise ReadError("no track inside the core")

    # A track is taken where a minimum-width wire on it would break the
    # spacing rule to the strap, not only where the strap covers it
    taken = {}
    for _, x0, y0, x1, y1 in rectangles:
        low, high, start_along, end_along = (y0, y1, x0, x1) if layer["horizontal"] else (x0, x1, y0, y1)
        reach = spacing_to(layer, high - low, end_along - start_along) + layer["width"] / 2
        start_along, end_along = max(start_along, along_low), min(end_along, along_high)
        if end_along <= start_along:
            continue
        for index, track in enumerate(tracks):
            if low - reach < track < high + reach:
                taken.setdefault(index, []).append((start_along, end_along))

    blocked = 0.0
    for spans in taken.values():
        end = None
        for low, high in sorted(spans):
            if end is None or low > end:
                blocked += high - low
                end = high
            elif high > end:
                blocked += high - end
                end = high
    return 100.0 * blocked / (len(tracks) * (along_high - along_low)), len(tracks)


def main():
    parser = argparse.ArgumentParser(description="Share of M6 and M7 tracks taken by power straps.")
    parser.add_argument("def_file", help="DEF with the power grid as special nets")
    parser.add_argument("--lef", default="build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
                        help="technology LEF (default: the derived stack's)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest share in percent, each layer")
    args = parser.parse_args()

    results = {}
    try:
        lef = Path(args.lef).read_text()
        text = Path(args.def_file).read_text()
        scale, die, core = def_outline(text)
        shapes = strap_shapes(text, NETS, scale)
        for name in LAYERS:
            layer = lef_layer(lef, name)
            missing = [net for net in NETS if not any(shape[0] == name for shape in shapes[net])]
            if missing:
                raise ReadError(f"no {' or '.join(missing)} strap on {name}")
            start = track_start(text, name, layer["horizontal"], scale)
            if start is None:
                start = ((die[1] if layer["horizontal"] else die[0]) + layer["pitch"] / 2, layer["pitch"])
            rectangles = [shape for net in NETS for shape in shapes[net] if shape[0] == name]
            results[name] = share(layer, rectangles, core, start) + (len(rectangles),)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"strap_share: {args.def_file}: {error}")
        return 2

    over = []
    for name, (percent, tracks, count) in results.items():
        print(f"strap_share: {name}: {count} strap shapes over {tracks} tracks of the core")
        print(f"FIGURE strap_share_{name.lower()}_pct {percent:.2f}")
        if percent > args.limit:
            over.append(f"{name} {percent:.2f}%")
    if over:
        print(f"strap_share: FAIL, over {args.limit:g}%: {', '.join(over)}")
        return 1
    print(f"strap_share: PASS, within {args.limit:g}% on {' and '.join(LAYERS)}")
    return 0


if __name__ == "__main__":
    status = main()
    print("1 passed, 0 failed" if status == 0 else "0 passed, 1 failed")
    sys.exit(status)
