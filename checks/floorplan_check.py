#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_check.py  placed layout against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import read_settings

UPRIGHT = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
REMOVED_LAYERS = {"M8", "M9", "V7", "V8"}


# ------------------------------------------------------------------
# DEF and LEF reading
# ------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["PIN"] and name:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and name and pin:
                outputs.setdefault(name, set()).add(pin)
    return outputs


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units, site)
            for site, x, y, count, step in
            re.findall(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)", text, re.M)]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
        })
    pins = []
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        box = None
        if layer and place and place.group(3) == "N":
            x, y = float(place.group(1)), float(place.group(2))
            box = tuple(value / units for value in (x + float(layer.group(2)), y + float(layer.group(3)),
                                                    x + float(layer.group(4)), y + float(layer.group(5))))
        pins.append({
            "name": match.group(1).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "box": box,
            "use": use.group(1) if use else "SIGNAL",
        })
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = [(inst.replace("\\", ""), pin)
                                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    layers = set(re.findall(r"\b(M\d|V\d)\b", section(text, "SPECIALNETS") + section(text, "NETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "layers": layers}


# Rows are cut around the macros, and the outer columns stand on the core
# edge, so the core is the box around the rows and the macros.
def core_box(layout, row_height, sizes):
    boxes = [(x, y, x + count * step, y + row_height) for x, y, count, step, site in layout["rows"]]
    boxes += [(part["x"], part["y"], part["x"] + sizes[part["master"]][0], part["y"] + sizes[part["master"]][1])
              for part in layout["components"]
              if part["x"] is not None and part["master"] in sizes and part["halo"] is not None]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Scan loads reached from a net through buffers and inverters: a scan input
# of a flop or a scan output port.
def chain_loads(net, layout, outputs, scan, seen):
    masters = layout["masters"]
    found = []
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            if pin.startswith(scan["scan_out_port"] + "["):
                found.append(("port", pin))
            continue
        master = masters.get(inst, "")
        if pin in outputs.get(master, ()):
            continue
        if fnmatch.fnmatch(master, scan["scan_match"]):
            if pin == "SI":
                found.append(("flop", inst))
        elif any(fnmatch.fnmatch(master, pattern) for pattern in read_settings.words(scan, "chain_cell_match")):
            for output in outputs.get(master, ()):
                next_net = layout["driven"].get((inst, output))
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    found += chain_loads(next_net, layout, outputs, scan, seen)
    return found


def trace_chains(layout, outputs, scan):
    layout["masters"] = {part["name"]: part["master"] for part in layout["components"]}
    layout["driven"] = {}
    ports = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                ports[pin] = net
            else:
                layout["driven"][(inst, pin)] = net
    chains, faults = [], []
    for index in range(int(read_settings.number(scan, "chain_count"))):
        net = ports.get(f"{scan['scan_in_port']}[{index}]")
        flops = []
        while True:
            loads = chain_loads(net, layout, outputs, scan, {net}) if net else []
            if len(loads) != 1:
                faults.append(f"chain {index} breaks after {len(flops)} flops ({len(loads)} scan loads)")
                break
            kind, name = loads[0]
            if kind == "port":
                if name != f"{scan['scan_out_port']}[{index}]":
                    faults.append(f"chain {index} ends at {name}")
                break
            if name in flops:
                faults.append(f"chain {index} loops at {name}")
                break
            flops.append(name)
            net = layout["driven"].get((name, "QN"))
        chains.append(flops)
    return chains, faults


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True, help="folder of the flow settings")
    parser.add_argument("--floorplan", nargs="+", help="floorplan settings, a later file replacing an earlier one's values (default: floorplan.tcl of --settings)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--tolerance", type=float, default=0.02, help="utilization tolerance")
    arguments = parser.parse_args()

    settings_dir = Path(arguments.settings)
    floorplan = read_settings.read(*(arguments.floorplan or [settings_dir / "floorplan.tcl"]))
    place = read_settings.read(settings_dir / "place.tcl")
    scan = read_settings.read(settings_dir / "scan.tcl")
    sizes = lef_sizes(arguments.lef)
    placed = read_def(arguments.placed)
    planned = read_def(arguments.floorplan_def)
    row_height = read_settings.number(floorplan, "row_height")
    failures = []
    lines = []

    # Outline
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    target_aspect = read_settings.number(floorplan, "aspect_ratio")
    lines.append(f"outline        {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - target_aspect) > 0.01 * target_aspect:
        failures.append(f"outline aspect {aspect:.3f}, not {target_aspect}:1")
    core = core_box(placed, row_height, sizes)
    core_height = core[3] - core[1]
    floor_height = read_settings.number(floorplan, "min_core_rows") * row_height
    lines.append(f"core           {core[2] - core[0]:.3f} x {core_height:.3f} um")
    if core_height < floor_height - 1e-6:
        failures.append(f"core {core_height:.3f} um high, under the {floor_height:.2f} um floor")

    # Utilization at the floorplan
    unknown = sorted({part["master"] for part in planned["components"] if part["master"] not in sizes})
    if unknown:
        failures.append(f"no LEF size for {', '.join(unknown[:5])}")
    used = sum(sizes[part["master"]][0] * sizes[part["master"]][1]
               for part in planned["components"] if part["master"] in sizes)
    planned_core = core_box(planned, row_height, sizes)
    core_area = (planned_core[2] - planned_core[0]) * (planned_core[3] - planned_core[1])
    utilization = used / core_area
    target = read_settings.number(floorplan, "utilization")
    at_floor = abs((planned_core[3] - planned_core[1]) - floor_height) < 1e-6
    lines.append(f"utilization    {utilization * 100:.1f} % at the floorplan"
                 + (" (core at the height floor)" if at_floor else ""))
    # A floorplan whose start is a target, not a bound, sets min_utilization
    least = read_settings.number(floorplan, "min_utilization") if "min_utilization" in floorplan else None
    if least is not None and utilization < least - 1e-9:
        failures.append(f"utilization {utilization * 100:.2f} % under the {least * 100:.1f} % start")
    if utilization > target + arguments.tolerance:
        failures.append(f"utilization {utilization * 100:.1f} % over {target * 100:.0f} %")
    elif utilization < target - arguments.tolerance and not at_floor:
        failures.append(f"utilization {utilization * 100:.1f} % under {target * 100:.0f} % above the height floor")

    # Macros: upright, with keep-outs that no cell enters
    macros = [part for part in placed["components"] if part["master"] in
              (floorplan["slot_macro"], floorplan["tag_macro"])]
    lines.append(f"macros         {len(macros)}")
    macro_count = int(read_settings.number(floorplan, "macro_count")) if "macro_count" in floorplan else 10
    if len(macros) != macro_count:
        failures.append(f"{len(macros)} macros, not {macro_count}")
    halo_x = read_settings.number(floorplan, "halo_x")
    halo_y = read_settings.number(floorplan, "halo_y")
    zones = []
    for macro in macros:
        if macro["orient"] not in UPRIGHT:
            failures.append(f"macro {macro['name']} stands {macro['orient']}, not R0 or MY")
            continue
        if not macro["halo"]:
            failures.append(f"macro {macro['name']} has no keep-out")
            continue
        left, bottom, right, top = macro["halo"]
        if min(left, right) < halo_x - 1e-6 or min(bottom, top) < halo_y - 1e-6:
            failures.append(f"macro {macro['name']} keep-out {macro['halo']} under {halo_x} um beside it "
                            f"or {halo_y} um above and below")
        if macro["orient"] == "FN":
            left, right = right, left
        width, height = sizes[macro["master"]]
        zones.append((macro["name"], (macro["x"] - left, macro["y"] - bottom,
                                      macro["x"] + width + right, macro["y"] + height + top)))
    intruders = 0
    for part in placed["components"]:
        if part in macros or part["x"] is None or part["master"] not in sizes:
            continue
        width, height = sizes[part["master"]]
        box = (part["x"], part["y"], part["x"] + width, part["y"] + height)
        for name, zone in zones:
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"cell {part['name']} lies in the keep-out of {name}")
    lines.append(f"keep-out cells {intruders}")

    # Pins: fetch_ north, the rest south, none on the short edges
    north = read_settings.words(floorplan, "north_prefixes")
    pin_layer = floorplan["pin_layer"]
    signal_pins = [pin for pin in placed["pins"] if pin["use"] not in ("POWER", "GROUND")]
    sides = {"north": 0, "south": 0}
    for pin in signal_pins:
        if pin["box"] is None:
            failures.append(f"pin {pin['name']} is not placed upright with one shape")
            continue
        x0, y0, x1, y1 = pin["box"]
        if abs(x0 - die_x0) < 1e-6 or abs(x1 - die_x1) < 1e-6:
            failures.append(f"pin {pin['name']} is on a short edge")
        wanted = "north" if any(pin["name"].startswith(prefix) for prefix in north) else "south"
        on_edge = abs(y1 - die_y1) < 1e-6 if wanted == "north" else abs(y0 - die_y0) < 1e-6
        if not on_edge:
            failures.append(f"pin {pin['name']} is not on the {wanted} edge")
        else:
            sides[wanted] += 1
        if pin["layer"] != pin_layer:
            failures.append(f"pin {pin['name']} is on {pin['layer']}, not {pin_layer}")
    lines.append(f"pins           {sides['north']} north, {sides['south']} south")

    # Routing layers
    top_layer = place["max_routing_layer"]
    clock_top = place["clock_layers"].split("-")[-1]
    for name, layer in (("max_routing_layer", top_layer), ("clock_layers", clock_top)):
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            failures.append(f"settings route {name} up to {layer}, above M7")
    lines.append(f"routing layers {place['min_routing_layer']} to {top_layer}, clock to {clock_top}")
    if placed["layers"] & REMOVED_LAYERS:
        failures.append(f"wires on {', '.join(sorted(placed['layers'] & REMOVED_LAYERS))}")

    # Scan flops
    scan_flops = sum(1 for part in placed["components"] if re.fullmatch(
        scan["scan_match"].replace("*", ".*"), part["master"]))
    plain_flops = sum(1 for part in placed["components"] if re.match(scan["flop_pattern"], part["master"]))
    lines.append(f"scan flops     {scan_flops}, plain flops {plain_flops}")
    if not scan_flops:
        failures.append("no scan flops")
    if plain_flops:
        failures.append(f"{plain_flops} flops have no scan twin")

    # Scan chains: each from its scan input to its scan output, balanced
    chains, faults = trace_chains(placed, lef_outputs(arguments.lef), scan)
    failures += faults
    lengths = [len(chain) for chain in chains]
    on_chains = [flop for chain in chains for flop in chain]
    lines.append(f"scan chains    {len(chains)}, {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(set(on_chains))} of {scan_flops} scan flops")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    if len(set(on_chains)) != scan_flops:
        failures.append(f"{scan_flops - len(set(on_chains))} scan flops are on no chain")

    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
