#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan.py  outline, macro columns and pins from the netlist
# ------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import read_settings


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_top(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
            else:
                ports.append((name, direction))
    instances = re.findall(r"^\s*(\S+)\s+\\?(\S+)\s*\(", body, re.M)
    return ports, instances


def cell_area(stat_path, macro_names):
    area = 0.0
    for line in open(stat_path):
        match = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) not in macro_names | {"cells"}:
            area += float(match.group(2))
    if area <= 0:
        raise SystemExit(f"{stat_path}: no cell area found")
    return area


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

def outline(settings, logic_area, macro_area):
    utilization = read_settings.number(settings, "utilization")
    aspect = read_settings.number(settings, "aspect_ratio")
    row = read_settings.number(settings, "row_height")
    site = read_settings.number(settings, "site_width")
    margin = read_settings.number(settings, "core_margin")
    core_area = (logic_area + macro_area) / utilization

    # die width = aspect * die height, with the core inset by the margin on every side
    height = (-(aspect - 1) * 2 * margin
              + math.sqrt(((aspect - 1) * 2 * margin) ** 2 + 4 * aspect * core_area)) / (2 * aspect)
    needed_rows = math.ceil(height / row)
    rows = max(int(read_settings.number(settings, "min_core_rows")), needed_rows)
    core_height = rows * row
    die_height = core_height + 2 * margin
    core_width = snap_down(aspect * die_height - 2 * margin, site)
    die_width = core_width + 2 * margin
    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": (margin, margin, margin + core_width, margin + core_height),
        "rows": rows,
        "height_limited": rows > needed_rows,
        "needed_core_area": core_area,
    }


# ------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------

def numbered_part(name, words):
    for part in re.split(r"[./]", name):
        number = re.search(r"\d+", part)
        if number and any(word in part for word in words):
            return int(number.group())
    return None


def bank_and_way(name, settings):
    bank = numbered_part(name, read_settings.words(settings, "bank_words"))
    if bank is None:
        raise SystemExit(f"macro {name}: no numbered bank in its name")
    return bank, numbered_part(name, read_settings.words(settings, "way_words"))


def columns(settings, plan, instances, sizes):
    slot_master = settings["slot_macro"]
    tag_master = settings["tag_macro"]
    banks = {}
    for master, name in instances:
        if master not in (slot_master, tag_master):
            continue
        bank, way = bank_and_way(name, settings)
        entry = banks.setdefault(bank, {"tag": [], "slot": []})
        entry["tag" if master == tag_master else "slot"].append((way, name))
    if sorted(banks) != [0, 1]:
        raise SystemExit(f"expected banks 0 and 1, found {sorted(banks)}")
    for bank, entry in banks.items():
        if len(entry["tag"]) != 1 or len(entry["slot"]) != 4:
            raise SystemExit(f"bank {bank}: expected 1 tag and 4 slot macros, found "
                             f"{len(entry['tag'])} and {len(entry['slot'])}")
        ways = [way for way, _ in entry["slot"]]
        if None in ways or sorted(ways) != [0, 1, 2, 3]:
            entry["slot"] = list(enumerate(sorted(name for _, name in entry["slot"])))
        entry["slot"].sort()

    slot_width, slot_height = sizes[slot_master]
    tag_width, tag_height = sizes[tag_master]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    stack_gap = read_settings.number(settings, "stack_gap")
    if tag_height > core_y1 - core_y0 or 2 * slot_height + stack_gap > core_y1 - core_y0 + 1e-9:
        raise SystemExit("core is lower than a macro column")
    channel = read_settings.number(settings, "bank_channel")
    gap = read_settings.number(settings, "column_gap")
    row = read_settings.number(settings, "row_height")
    bottom = core_y0 + snap_down((core_y1 - core_y0 - tag_height) / 2, row)

    # The lowest pins of a slot macro sit 48 nm above its edge, too close to
    # the obstruction of an abutting macro below for the wide-metal spacing
    # of M4, so stacked slot macros stand stack_gap apart.
    slot_bottom = core_y0 + snap_down((core_y1 - core_y0 - 2 * slot_height - stack_gap) / 2, row)

    # west half, pins on the master's left edge: MY faces them east
    west_slots = core_x0
    west_tag = west_slots + slot_width + channel
    centre_slots = west_tag + tag_width + gap
    west = [
        (0, "slot", (0, 1), west_slots, "MY"),
        (0, "tag", None, west_tag, "R0"),
        (0, "slot", (2, 3), centre_slots, "MY"),
    ]
    placed = []
    for bank, kind, ways, x, orientation in west:
        for mirror in (False, True):
            this_bank = 1 if mirror else 0
            width = slot_width if kind == "slot" else tag_width
            this_x = core_x0 + core_x1 - x - width if mirror else x
            this_orientation = ("R0" if orientation == "MY" else "MY") if mirror else orientation
            entry = banks[this_bank]
            if kind == "tag":
                placed.append((entry["tag"][0][1], this_x, bottom, this_orientation))
            else:
                for level, way in enumerate(ways):
                    name = dict(entry["slot"])[way]
                    placed.append((name, this_x, slot_bottom + level * (slot_height + stack_gap), this_orientation))
    centre = (centre_slots + slot_width, core_x0 + core_x1 - centre_slots - slot_width)
    return placed, centre


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def pin_places(settings, plan, ports, centre):
    north_prefixes = read_settings.words(settings, "north_prefixes")
    south_prefixes = read_settings.words(settings, "south_prefixes")
    clock = settings["clock_port"]
    north, south = [], []
    for name, _ in ports:
        if any(name.startswith(prefix) for prefix in north_prefixes):
            north.append(name)
        elif any(name.startswith(prefix) for prefix in south_prefixes):
            south.append(name)
        else:
            raise SystemExit(f"port {name} matches no edge prefix")
    if clock not in south:
        raise SystemExit(f"clock port {clock} is not on the south edge")

    halo = read_settings.number(settings, "halo_x")
    low, high = centre[0] + halo, centre[1] - halo
    middle = (plan["die"][2]) / 2
    die_top = plan["die"][3]
    track = read_settings.number(settings, "pin_track_pitch")
    offset = read_settings.number(settings, "pin_track_offset")
    places = []

    pitch = snap_down((high - low) / len(north), track)
    start = middle - pitch * (len(north) - 1) / 2
    places += [(name, snap_down(start + index * pitch, track) + offset, die_top) for index, name in enumerate(north)]

    # clk takes the middle of the south edge and the other pins spread to either side
    south.remove(clock)
    half = len(south) // 2
    pitch = snap_down((high - low) / (len(south) + 1), track)
    order = south[:half] + [clock] + south[half:]
    start = middle - pitch * half
    places += [(name, snap_down(start + index * pitch, track) + offset, 0.0) for index, name in enumerate(order)]
    if pitch < 2 * track:
        raise SystemExit(f"south pins need {len(order)} tracks of {2 * track} um over {high - low:.1f} um")
    return places, len(north), len(order)


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings.read(arguments.settings)
    sizes = macro_sizes(arguments.lef)
    ports, instances = netlist_top(arguments.netlist, arguments.top)
    macros = [(master, name) for master, name in instances if master in sizes]
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros)
    logic_area = cell_area(arguments.stat, set(sizes))
    plan = outline(settings, logic_area, macro_area)
    placed, centre = columns(settings, plan, macros, sizes)
    pins, north_count, south_count = pin_places(settings, plan, ports, centre)

    # A halo box must be ordered, so the pin side cannot be wider than the back
    halo_x = read_settings.number(settings, "halo_x")
    halo_y = read_settings.number(settings, "halo_y")
    layer = settings["pin_layer"]
    die, core = plan["die"], plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines = [
        "# generated by flow/floorplan.py",
        f"initialize_floorplan -site {settings['site']} \\",
        f"    -die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}} \\",
        f"    -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        "source $tracks_file",
        "",
    ]
    for name, x, y, orientation in placed:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
        lines.append(f"[[ord::get_db_block] findInst {{{name}}}] setPlacementStatus FIRM")
    lines.append("")
    for name, *_ in placed:
        lines.append(f"odb::dbBox_create [[ord::get_db_block] findInst {{{name}}}] "
                     f"[ord::microns_to_dbu {halo_x}] [ord::microns_to_dbu {halo_y}] "
                     f"[ord::microns_to_dbu {halo_x}] [ord::microns_to_dbu {halo_y}]")
    lines.append("")
    for name, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    utilization = (logic_area + macro_area) / core_area
    print(f"cells {logic_area:.1f} um2, macros {macro_area:.1f} um2 ({len(macros)})")
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, aspect {die[2] / die[3]:.3f}")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at ({core[0]:.3f}, {core[1]:.3f}), "
          f"{plan['rows']} rows")
    print(f"utilization {utilization * 100:.1f} %")
    if plan["height_limited"]:
        shortfall = (core_area * read_settings.number(settings, "utilization") - logic_area - macro_area)
        print(f"core held at the height floor: {shortfall:.0f} um2 of cells short of the starting utilization")
    print(f"centre {centre[0]:.3f} to {centre[1]:.3f} um")
    for name, x, y, orientation in placed:
        print(f"macro {name} {orientation} ({x:.3f}, {y:.3f})")
    print(f"pins {north_count} north, {south_count} south on {layer}")


if __name__ == "__main__":
    main()
