#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_band.py  outline, one macro band and pins of the compact
#                    derivative
# ------------------------------------------------------------------
#
# The derivative's twelve 256x64 macros stand upright in one band of
# twelve columns against the north core edge. Each bank holds one end,
# from the outer edge inwards slot 0, slot 1, tag low, tag high, slot 2
# and slot 3, in pairs whose pin edges face a channel between them. The
# outline is the largest core of the given aspect, in whole rows and
# sites, whose starting utilization is still at least the target, or the
# die that die_size names, which must still meet the target.

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import read_settings
from floorplan import cell_area, macro_sizes, netlist_top, snap_down

# Column order of bank 0 from the west core edge; bank 1 mirrors it
COLUMNS = [("slot", 0), ("slot", 1), ("tag", "low"), ("tag", "high"), ("slot", 2), ("slot", 3)]


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

def outline(settings, logic_area, macro_area):
    utilization = read_settings.number(settings, "utilization")
    aspect = read_settings.number(settings, "aspect_ratio")
    row = read_settings.number(settings, "row_height")
    site = read_settings.number(settings, "site_width")
    margin = read_settings.number(settings, "core_margin")
    used = logic_area + macro_area

    # A release that must stand where an earlier one stood keeps its die
    if "die_size" in settings:
        die_width, die_height = (float(value) for value in read_settings.words(settings, "die_size"))
        core_width = die_width - 2 * margin
        core_height = die_height - 2 * margin
        rows = round(core_height / row)
        if abs(rows * row - core_height) > 1e-6 or abs(core_width / site - round(core_width / site)) > 1e-6:
            raise SystemExit(f"die_size {die_width} x {die_height} um is not whole rows and sites inside the margin")
        if used / (core_width * core_height) < utilization - 1e-12:
            raise SystemExit(f"die_size {die_width} x {die_height} um starts at "
                             f"{used / (core_width * core_height) * 100:.2f} %, under the {utilization * 100:.1f} % target")
        return {
            "die": (0.0, 0.0, die_width, die_height),
            "core": (margin, margin, margin + core_width, margin + core_height),
            "rows": rows,
        }

    # Core height h with (aspect * (h + 2m) - 2m) * h = used / utilization,
    # then rows taken down to whole rows and the width down to whole sites
    # until the start is at least the target
    core_area = used / utilization
    height = (-(aspect - 1) * 2 * margin
              + math.sqrt(((aspect - 1) * 2 * margin) ** 2 + 4 * aspect * core_area)) / (2 * aspect)
    rows = math.floor(height / row + 1e-9)
    while True:
        core_height = rows * row
        die_height = core_height + 2 * margin
        core_width = snap_down(aspect * die_height - 2 * margin, site)
        if used / (core_width * core_height) >= utilization - 1e-12:
            break
        rows -= 1
    die_width = core_width + 2 * margin
    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": (margin, margin, margin + core_width, margin + core_height),
        "rows": rows,
    }


# ------------------------------------------------------------------
# Macro band
# ------------------------------------------------------------------

def macro_role(name, master, settings):
    """(bank, kind, key) of a macro from its instance name."""
    bank = re.search(r"bank\[(\d+)\]", name)
    if not bank:
        raise SystemExit(f"macro {name}: no bank in its name")
    if master != settings["band_macro"]:
        raise SystemExit(f"macro {name} is a {master}, not {settings['band_macro']}")
    half = re.search(r"tag_memory\.memory_(low|high)$", name)
    if half:
        return int(bank.group(1)), "tag", half.group(1)
    slot = re.search(r"slot_memories\[(\d+)\]", name)
    if slot:
        return int(bank.group(1)), "slot", int(slot.group(1))
    raise SystemExit(f"macro {name}: neither a tag half nor a slot memory")


def band(settings, plan, macros, sizes):
    roles = {}
    for master, name in macros:
        role = macro_role(name, master, settings)
        if role in roles:
            raise SystemExit(f"macros {roles[role]} and {name} take the same column")
        roles[role] = name
    wanted = {(bank, kind, key) for bank in (0, 1) for kind, key in COLUMNS}
    if set(roles) != wanted:
        raise SystemExit(f"expected the twelve columns of two banks, missing "
                         f"{sorted(map(str, wanted - set(roles)))}, extra {sorted(map(str, set(roles) - wanted))}")

    width, height = sizes[settings["band_macro"]]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    row = read_settings.number(settings, "row_height")
    if height > core_y1 - core_y0:
        raise SystemExit("core is lower than a macro")
    edge = read_settings.number(settings, "edge_gap")
    channel = read_settings.number(settings, "pin_channel")
    gap = read_settings.number(settings, "column_gap")

    # Against the north edge, on the row grid
    bottom = core_y0 + snap_down((core_y1 - core_y0 - height) / row, 1) * row

    # Bank 0 from the west edge: the first of a pair faces its pins east
    # (MY), the second west (R0), across the channel between them
    placed = []
    x = core_x0 + edge
    for index, (kind, key) in enumerate(COLUMNS):
        orientation = "MY" if index % 2 == 0 else "R0"
        mirror_x = core_x0 + core_x1 - x - width
        placed.append((roles[(0, kind, key)], x, bottom, orientation, (0, kind, key)))
        placed.append((roles[(1, kind, key)], mirror_x, bottom, "R0" if orientation == "MY" else "MY", (1, kind, key)))
        x += width + (channel if index % 2 == 0 else gap)
    west_end = x - gap
    centre = (west_end, core_x0 + core_x1 - west_end)
    if centre[1] - centre[0] < 0:
        raise SystemExit(f"the band is {2 * (west_end - core_x0):.1f} um wide, over the {core_x1 - core_x0:.1f} um core")
    return placed, centre, bottom


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def spread(names, middle, span, track, offset, y, clock=None):
    """Pins in order, centred on middle, at the widest whole-track pitch in span."""
    pitch = snap_down(span / len(names), track)
    start = middle - pitch * (len(names) - 1) / 2
    if clock is not None:
        # the clock takes the middle and the others spread to either side
        start = middle - pitch * names.index(clock)
    return [(name, snap_down(start + index * pitch, track) + offset, y) for index, name in enumerate(names)], pitch


def pin_places(settings, plan, ports):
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

    die_x1, die_y1 = plan["die"][2], plan["die"][3]
    core_x0, core_x1 = plan["core"][0], plan["core"][2]
    middle = die_x1 / 2
    track = read_settings.number(settings, "pin_track_pitch")
    offset = read_settings.number(settings, "pin_track_offset")
    north_span = read_settings.number(settings, "north_pin_span")
    south_span = read_settings.number(settings, "south_pin_span")
    if south_span > core_x1 - core_x0 or north_span > core_x1 - core_x0:
        raise SystemExit("a pin span is wider than the core")

    places, north_pitch = spread(north, middle, north_span, track, offset, die_y1)

    # clk takes the middle of the south edge, half the other pins west of it
    south.remove(clock)
    half = len(south) // 2
    order = south[:half] + [clock] + south[half:]
    south_places, south_pitch = spread(order, middle, south_span, track, offset, 0.0, clock)
    places += south_places
    for pitch, count, edge in ((north_pitch, len(north), "north"), (south_pitch, len(order), "south")):
        if pitch < 2 * track:
            raise SystemExit(f"{edge} pins need {count} tracks of {2 * track} um")
    xs = [x for _, x, _ in places]
    if min(xs) <= core_x0 or max(xs) >= core_x1:
        raise SystemExit("a pin lies beyond the core's width")
    return places, (len(north), north_pitch), (len(order), south_pitch)


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings.read(*arguments.settings)
    sizes = macro_sizes(arguments.lef)
    ports, instances = netlist_top(arguments.netlist, arguments.top)
    macros = [(master, name.replace("\\", "")) for master, name in instances if master in sizes]
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros)
    logic_area = cell_area(arguments.stat, set(sizes))
    plan = outline(settings, logic_area, macro_area)
    placed, centre, bottom = band(settings, plan, macros, sizes)
    pins, north, south = pin_places(settings, plan, ports)

    halo_x = read_settings.number(settings, "halo_x")
    halo_y = read_settings.number(settings, "halo_y")
    layer = settings["pin_layer"]
    die, core = plan["die"], plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines = [
        "# generated by flow/floorplan_band.py",
        f"initialize_floorplan -site {settings['site']} \\",
        f"    -die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}} \\",
        f"    -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        "source $tracks_file",
        "",
    ]
    for name, x, y, orientation, _ in placed:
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
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, {die[2] * die[3]:.1f} um2, aspect {die[2] / die[3]:.3f}")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at ({core[0]:.3f}, {core[1]:.3f}), "
          f"{plan['rows']} rows")
    print(f"utilization {utilization * 100:.2f} %")
    print(f"band from y {bottom:.3f} um, centre {centre[0]:.3f} to {centre[1]:.3f} um ({centre[1] - centre[0]:.3f} um)")
    for name, x, y, orientation, (bank, kind, key) in sorted(placed, key=lambda entry: entry[1]):
        print(f"macro bank {bank} {kind} {key:<4} {orientation} ({x:.3f}, {y:.3f}) {name}")
    print(f"pins {north[0]} north at {north[1]:.3f} um, {south[0]} south at {south[1]:.3f} um, on {layer}")


if __name__ == "__main__":
    main()
