#!/usr/bin/env python3
# ------------------------------------------------------------------
# mask_compare.py  routed shapes added and removed per layer
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class ReadError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Routed shapes of two DEFs compared layer by layer.")
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF, for the layers of its vias")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--gds", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="also compare the two GDS files layer by layer (XOR of the merged shapes)")
    parser.add_argument("--lyt", help="KLayout technology with the GDS layer map")
    parser.add_argument("--damage", metavar="LAYER",
                        help="write a copy of --before with the first wire on LAYER moved, to --out")
    parser.add_argument("--out", help="damaged copy")
    return parser.parse_args()


# ------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------

def lef_via_layers(paths):
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            vias[match.group(1)] = tuple(sorted(set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))))
    return vias


def def_via_layers(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"^\s*- (\S+)", entry, re.M)
            if name:
                vias[name.group(1)] = (tuple(sorted(set(re.findall(r"\b([MV]\d+)\b", entry)))),
                                       " ".join(entry.split()))
    return vias


# ------------------------------------------------------------------
# Routing statements
# ------------------------------------------------------------------

def section_entries(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ReadError(f"no {name} section")
    return re.split(r";\s*\n(?=\s*- |\s*$)", match.group(1))


def statements(entry):
    """Net-wide rule and each routing statement of one net"""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    route = re.search(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) ", entry)
    if not route:
        return "", []
    parts = re.split(r"\s+NEW\s+", entry[route.end():].strip(" ;\n"))
    return (rule.group(1) if rule else ""), [" ".join(part.split()) for part in parts if part.strip()]


def shape_items(statement, rule, vias, special):
    """Layers a statement draws on, and a key for its shape that does not
    depend on the net: '*' coordinates resolved, the net's rule kept"""
    words = statement.split()
    layer = words[0]
    if not re.fullmatch(r"M\d+", layer):
        raise ReadError(f"routing statement not understood: {statement[:120]}")
    points = []
    previous = None
    for x, y, extension in POINT.findall(statement):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        previous = (x, y)
        points.append((x, y, extension))
    if not points:
        raise ReadError(f"routing statement without points: {statement[:120]}")
    tail = POINT.sub(" ", statement)
    rect = re.search(r"RECT\s*\(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)", statement)
    width = words[1] if special else ""
    modifiers = " ".join(word for word in re.findall(r"\b(TAPER|TAPERRULE \S+|SHAPE \S+|STYLE \d+|MASK \d+)", tail))
    if " DO " in statement:
        raise ReadError(f"via array statement not understood: {statement[:120]}")
    via = re.search(r"\)\s+([A-Za-z_]\w*)\s*$", statement) if rect is None else None
    via = via.group(1) if via else ""
    if via:
        if via not in vias:
            raise ReadError(f"via {via} is not defined: {statement[:120]}")
        layers = vias[via][0]
        key = ("via", via, vias[via][1], points[-1][:2], rule, modifiers)
        return [(name, key) for name in layers]
    if len(points) > 2 and not rect:
        raise ReadError(f"routing statement with {len(points)} points: {statement[:120]}")
    ends = tuple(sorted(point for point in points))
    key = ("wire", layer, ends, rect.groups() if rect else None, rule, width, modifiers)
    return [(layer, key)]


def read_shapes(path, lef_vias):
    text = Path(path).read_text()
    vias = {name: (layers, "") for name, layers in lef_via_layers_cache(lef_vias).items()}
    vias.update(def_via_layers(text))
    shapes = Counter()
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for entry in section_entries(text, section):
            if not entry.strip():
                continue
            rule, parts = statements(entry)
            for statement in parts:
                for layer, key in shape_items(statement, rule, vias, special):
                    shapes[(layer, key)] += 1
    return shapes


_LEF_CACHE = {}


def lef_via_layers_cache(paths):
    key = tuple(paths)
    if key not in _LEF_CACHE:
        _LEF_CACHE[key] = lef_via_layers(paths)
    return _LEF_CACHE[key]


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def layer_order(name):
    return (int(name[1:]), name[0] == "V")


def compare(arguments):
    before = read_shapes(arguments.before, arguments.lef)
    after = read_shapes(arguments.after, arguments.lef)
    added = after - before
    removed = before - after
    layers = sorted({layer for layer, _ in before} | {layer for layer, _ in after}, key=layer_order)
    failures = []
    print(f"{'layer':6s} {'before':>9s} {'after':>9s} {'added':>7s} {'removed':>8s}  held")
    for layer in layers:
        count_before = sum(count for (name, _), count in before.items() if name == layer)
        count_after = sum(count for (name, _), count in after.items() if name == layer)
        count_added = sum(count for (name, _), count in added.items() if name == layer)
        count_removed = sum(count for (name, _), count in removed.items() if name == layer)
        held = layer in arguments.held
        print(f"{layer:6s} {count_before:9d} {count_after:9d} {count_added:7d} {count_removed:8d}  {'yes' if held else ''}")
        print(f"FIGURE mask_{layer}_added {count_added}")
        print(f"FIGURE mask_{layer}_removed {count_removed}")
        if held and (count_added or count_removed):
            failures.append(f"{layer}: {count_added} shapes added and {count_removed} removed on a held layer")
    missing = [layer for layer in arguments.held if layer not in layers]
    for layer in missing:
        failures.append(f"{layer}: held layer not found in either DEF")
    changed = [layer for layer in layers if any(name == layer for name, _ in added) or
               any(name == layer for name, _ in removed)]
    print(f"changed layers: {' '.join(changed) if changed else 'none'}")
    return failures


def compare_gds(arguments, layers):
    """Area and count of the polygons of each layer's XOR between the GDS files"""
    import klayout.db as db

    text = Path(arguments.lyt).read_text()
    numbers = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}
    layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            raise ReadError(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    failures = []
    print(f"{'layer':6s} {'xor_polygons':>12s} {'xor_um2':>10s}  held")
    for name in layers:
        if name not in numbers:
            raise ReadError(f"the layer map has no {name}")
        regions = []
        for layout in layouts:
            index = layout.find_layer(*numbers[name])
            region = db.Region() if index is None else db.Region(layout.top_cells()[0].begin_shapes_rec(index))
            regions.append(region)
        if not regions[0].count():
            raise ReadError(f"{arguments.gds[0]} has no shape on {name}")
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        held = name in arguments.held
        print(f"{name:6s} {difference.count():12d} {area:10.3f}  {'yes' if held else ''}")
        print(f"FIGURE gds_xor_{name}_polygons {difference.count()}")
        if held and difference.count():
            failures.append(f"{name}: the GDS files differ by {difference.count()} polygons ({area:.3f} um2)")
    return failures


def damage(arguments):
    text = Path(arguments.before).read_text()
    start = text.index("\nNETS ")
    pattern = re.compile(rf"(NEW|ROUTED) {arguments.damage} \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
    match = pattern.search(text, start)
    if not match:
        raise ReadError(f"no wire on {arguments.damage} in {arguments.before}")
    moved = f"{match.group(1)} {arguments.damage} ( {int(match.group(2)) + 36} {match.group(3)} ) ( {match.group(4)} {match.group(5)} )"
    Path(arguments.out).write_text(text[:match.start()] + moved + text[match.end():])
    print(f"moved the {arguments.damage} wire at {match.group(2)} {match.group(3)} by 36 units in {arguments.out}")


def main():
    arguments = parse_arguments()
    try:
        if arguments.damage:
            damage(arguments)
            return 0
        if not arguments.after:
            raise ReadError("--after is needed")
        failures = compare(arguments)
        if arguments.gds:
            if not arguments.lyt:
                raise ReadError("--gds needs --lyt")
            layers = sorted({name for name in re.findall(r"\b[MV]\d+\b", " ".join(arguments.held))} |
                            {f"M{level}" for level in range(1, 8)} | {f"V{level}" for level in range(1, 7)},
                            key=layer_order)
            failures += compare_gds(arguments, layers)
    except (ReadError, OSError, ValueError, ImportError, RuntimeError) as error:
        failures = [f"the comparison cannot run: {error}"]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"mask comparison: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
