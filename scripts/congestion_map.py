#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py  routing use per gcell from global routes
# ------------------------------------------------------------------

import argparse
import bisect
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
ORIENTATIONS = ("R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")

# A track counts in a gcell unless obstructions cover at least this share
# of its length there
BLOCKED_SHARE = 0.5

# Use bins of the pictures, in percent, from blue to dark red
BINS = (10, 20, 30, 40, 50, 60, 70, 80, 90, 100, 110, 125)
COLOURS = (0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xffffbf, 0xfee090, 0xfdae61,
           0xf46d43, 0xd73027, 0xa50026, 0x67001f, 0x2d0010)
HOT_SPOTS = 5


class ReadError(Exception):
    pass


def integers(words, path, number):
    try:
        return [int(word) for word in words]
    except ValueError:
        raise ReadError(f"{path}:{number}: not an integer in {' '.join(words)}") from None


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_grid(path):
    """Die, gcell lines, layers, tracks, macros and obstructions of the layout."""
    grid = {"layers": {}, "tracks": {}, "macros": [], "masters": {}, "master_obs": [], "blocks": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise ReadError(f"{path}:{number}: text after the end line")
        key, values = words[0], words[1:]
        if key == "database" and len(values) == 1:
            grid["database"] = values[0]
        elif key in ("units", "guided_nets") and len(values) == 1:
            grid[key] = integers(values, path, number)[0]
        elif key in ("die", "core") and len(values) == 4:
            grid[key] = integers(values, path, number)
        elif key in ("gcell_x", "gcell_y") and len(values) >= 2:
            grid[key] = integers(values, path, number)
        elif key == "layer" and len(values) == 5 and values[1] in ("HORIZONTAL", "VERTICAL"):
            pitch, width, spacing = integers(values[2:], path, number)
            grid["layers"][values[0]] = {"horizontal": values[1] == "HORIZONTAL", "pitch": pitch,
                                         "width": width, "spacing": spacing}
        elif key == "tracks" and len(values) == 5 and values[1] in ("X", "Y"):
            origin, count, step = integers(values[2:], path, number)
            grid["tracks"].setdefault((values[0], values[1]), []).append((origin, count, step))
        elif key == "macro" and len(values) == 7 and values[2] in ORIENTATIONS:
            grid["macros"].append((values[0].replace("\\", ""), values[1], values[2],
                                   integers(values[3:], path, number)))
        elif key == "master" and len(values) == 3:
            grid["masters"][values[0]] = integers(values[1:], path, number)
        elif key == "master_obs" and len(values) == 6:
            grid["master_obs"].append((values[0], values[1], integers(values[2:], path, number)))
        elif key in ("power", "obstruction") and len(values) == 5:
            grid["blocks"].append((values[0], integers(values[1:], path, number)))
        elif key == "end" and not values:
            ended = True
        else:
            raise ReadError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not ended:
        raise ReadError(f"{path}: no end line, the file is cut short")
    for key in ("units", "guided_nets", "die", "core", "gcell_x", "gcell_y"):
        if key not in grid:
            raise ReadError(f"{path}: no {key} line")
    for axis in ("gcell_x", "gcell_y"):
        lines = grid[axis]
        if lines != sorted(set(lines)):
            raise ReadError(f"{path}: {axis} lines are not in rising order")
    for layer in SIGNAL_LAYERS:
        if layer not in grid["layers"]:
            raise ReadError(f"{path}: no layer line for {layer}")
        axis = "Y" if grid["layers"][layer]["horizontal"] else "X"
        if (layer, axis) not in grid["tracks"]:
            raise ReadError(f"{path}: no {axis} tracks for {layer}")
    for master, _, _ in grid["master_obs"]:
        if master not in grid["masters"]:
            raise ReadError(f"{path}: obstruction of {master}, which has no master line")
    for _, master, _, _ in grid["macros"]:
        if master not in grid["masters"]:
            raise ReadError(f"{path}: macro of {master}, which has no master line")
    return grid


def read_guides(path, grid):
    """Nets with their guide boxes: (layer, x0, y0, x1, y1) in database units."""
    nets = {}
    name = None
    boxes = None
    layers = set(grid["layers"])
    x_min, y_min, x_max, y_max = grid["die"]
    with path.open() as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if name is None:
                if len(words) != 1 or words[0] in ("(", ")"):
                    raise ReadError(f"{path}:{number}: expected a net name, found: {line.strip()[:80]}")
                name = words[0]
                boxes = None
            elif boxes is None:
                if words != ["("]:
                    raise ReadError(f"{path}:{number}: net {name} does not open its guides")
                boxes = []
            elif words == [")"]:
                if not boxes:
                    raise ReadError(f"{path}:{number}: net {name} has no guide")
                if name in nets:
                    raise ReadError(f"{path}:{number}: net {name} appears twice")
                nets[name] = boxes
                name = None
            else:
                if len(words) != 5 or words[4] not in layers:
                    raise ReadError(f"{path}:{number}: unparsed guide line: {line.strip()[:80]}")
                x0, y0, x1, y1 = integers(words[:4], path, number)
                if not (x_min <= x0 < x1 <= x_max and y_min <= y0 < y1 <= y_max):
                    raise ReadError(f"{path}:{number}: guide box outside the die or empty: {line.strip()}")
                boxes.append((words[4], x0, y0, x1, y1))
    if name is not None:
        raise ReadError(f"{path}: net {name} is not closed, the file is cut short")
    if not nets:
        raise ReadError(f"{path}: no net")
    if len(nets) != grid["guided_nets"]:
        raise ReadError(f"{path}: {len(nets)} nets, where the database has guides for {grid['guided_nets']}")
    return nets


def read_usage(path, tightest):
    """The router's resource and demand by layer, and its tightest area line."""
    table = {}
    area = None
    for line in path.read_text().splitlines():
        row = re.match(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if row:
            table[row.group(1)] = (int(row.group(2)), int(row.group(3)), float(row.group(4)))
        match = re.search(tightest, line)
        if match:
            if len(match.groups()) != 6:
                raise ReadError("the tightest area pattern must give six groups: x0 y0 x1 y1 fill share")
            area = [float(value) for value in match.groups()]
    for layer in SIGNAL_LAYERS + ("Total",):
        if layer not in table:
            raise ReadError(f"{path}: no row for {layer} in the router's usage table")
    if area is None:
        raise ReadError(f"{path}: no tightest area line")
    return table, area


# ------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------

def transform(box, orient, origin, size):
    """A master's box placed with an orientation whose bounding box starts at origin."""
    width, height = size
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({"R0": (x, y), "MX": (x, height - y), "MY": (width - x, y),
                        "R180": (width - x, height - y), "R90": (height - y, x), "R270": (y, width - x),
                        "MXR90": (y, x), "MYR90": (height - y, width - x)}[orient])
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def layer_blocks(grid):
    blocks = {layer: [] for layer in grid["layers"]}
    for layer, box in grid["blocks"]:
        if layer in blocks:
            blocks[layer].append(tuple(box))
    for _, master, orient, box in grid["macros"]:
        for obs_master, layer, obs in grid["master_obs"]:
            if obs_master == master and layer in blocks:
                blocks[layer].append(transform(obs, orient, box[:2], grid["masters"][master]))
    return blocks


def track_lines(grid, layer):
    axis = "Y" if grid["layers"][layer]["horizontal"] else "X"
    lines = set()
    for origin, count, step in grid["tracks"][(layer, axis)]:
        lines.update(range(origin, origin + count * step, step))
    return np.array(sorted(lines))


def capacity(grid, layer, blocks):
    """Free tracks crossing each gcell in the layer's direction, as [row, column]."""
    rule = grid["layers"][layer]
    horizontal = rule["horizontal"]
    across = np.array(grid["gcell_y"] if horizontal else grid["gcell_x"])
    along = np.array(grid["gcell_x"] + [grid["die"][2]] if horizontal else grid["gcell_y"] + [grid["die"][3]])
    die_low, die_high = (grid["die"][1], grid["die"][3]) if horizontal else (grid["die"][0], grid["die"][2])
    tracks = track_lines(grid, layer)
    tracks = tracks[(tracks > die_low) & (tracks < die_high)]
    lengths = np.diff(along)
    covered = np.zeros((len(tracks), len(lengths)))

    # A wire on a track keeps its spacing from every obstruction
    reach = rule["spacing"] + rule["width"] // 2
    for x0, y0, x1, y1 in blocks:
        low, high, start, stop = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = np.searchsorted(tracks, low - reach, side="right")
        last = np.searchsorted(tracks, high + reach, side="left")
        if first >= last:
            continue
        begin = max(bisect.bisect_right(along, start - rule["spacing"]) - 1, 0)
        end = min(bisect.bisect_left(along, stop + rule["spacing"]), len(lengths))
        if begin >= end:
            continue
        overlap = (np.minimum(along[begin + 1:end + 1], stop + rule["spacing"])
                   - np.maximum(along[begin:end], start - rule["spacing"]))
        covered[first:last, begin:end] += np.clip(overlap, 0, None)

    free = covered < BLOCKED_SHARE * lengths
    rows = np.searchsorted(across, tracks, side="right") - 1
    result = np.zeros((len(across), len(lengths)), dtype=int)
    np.add.at(result, rows, free.astype(int))
    return result if horizontal else result.T


# ------------------------------------------------------------------
# Demand
# ------------------------------------------------------------------

def crossings(grid, nets):
    """Nets crossing each gcell boundary in the layer's direction, as [row, column] of boundaries."""
    columns, rows = len(grid["gcell_x"]), len(grid["gcell_y"])
    x_lines, y_lines = grid["gcell_x"], grid["gcell_y"]
    counts, stamps = {}, {}
    for layer in SIGNAL_LAYERS:
        shape = (rows, columns - 1) if grid["layers"][layer]["horizontal"] else (rows - 1, columns)
        counts[layer] = np.zeros(shape, dtype=int)
        stamps[layer] = np.full(shape, -1, dtype=int)
    for index, boxes in enumerate(nets.values()):
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in counts:
                continue
            column0 = bisect.bisect_right(x_lines, x0) - 1
            column1 = bisect.bisect_left(x_lines, x1) - 1
            row0 = bisect.bisect_right(y_lines, y0) - 1
            row1 = bisect.bisect_left(y_lines, y1) - 1
            # A net counts once on each boundary, however many of its guides
            # overlap there
            if grid["layers"][layer]["horizontal"]:
                if column1 > column0:
                    window = (slice(row0, row1 + 1), slice(column0, column1))
                else:
                    continue
            elif row1 > row0:
                window = (slice(row0, row1), slice(column0, column1 + 1))
            else:
                continue
            fresh = stamps[layer][window] != index
            counts[layer][window] += fresh
            stamps[layer][window] = index
    return counts


def gcell_demand(layer_counts, horizontal):
    """The busier of the two boundaries of each gcell in the layer's direction."""
    if horizontal:
        padded = np.pad(layer_counts, ((0, 0), (1, 1)))
        return np.maximum(padded[:, :-1], padded[:, 1:])
    padded = np.pad(layer_counts, ((1, 1), (0, 0)))
    return np.maximum(padded[:-1, :], padded[1:, :])


def use_of(demand, capacity_map):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(capacity_map > 0, 100.0 * demand / capacity_map, np.nan)


# ------------------------------------------------------------------
# Hot spots
# ------------------------------------------------------------------

def window_use(demand, capacity_map, rows, columns):
    """Use of every window of rows x columns gcells, by its lower left gcell."""
    def sums(values):
        table = np.pad(values.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
        return table[rows:, columns:] - table[:-rows, columns:] - table[rows:, :-columns] + table[:-rows, :-columns]
    demand_sums, capacity_sums = sums(demand.astype(float)), sums(capacity_map.astype(float))
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(capacity_sums > 0, 100.0 * demand_sums / capacity_sums, np.nan)


def layer_window(demand, capacity_map, row, column, rows, columns):
    """Use of one window on one layer, or 'blocked' where it has no free track."""
    demand_sum = demand[row:row + rows, column:column + columns].sum()
    capacity_sum = capacity_map[row:row + rows, column:column + columns].sum()
    return f"{100.0 * demand_sum / capacity_sum:.0f}%" if capacity_sum else "blocked"


def hot_spots(windows, rows, columns, count):
    spots = []
    values = np.where(np.isnan(windows), -1.0, windows)
    while len(spots) < count and values.max() > 0:
        row, column = np.unravel_index(np.argmax(values), values.shape)
        spots.append((row, column, values[row, column]))
        values[max(row - rows + 1, 0):row + rows, max(column - columns + 1, 0):column + columns] = -1.0
    return spots


def place_name(grid, box):
    """The macro that the centre of a box lies over or nearest to."""
    units = grid["units"]
    x = (box[0] + box[2]) / 2 * units
    y = (box[1] + box[3]) / 2 * units
    best = None
    for name, _, _, (mx0, my0, mx1, my1) in grid["macros"]:
        gap = float(np.hypot(max(mx0 - x, x - mx1, 0), max(my0 - y, y - my1, 0)))
        if best is None or gap < best[0]:
            best = (gap, name)
    if best is None:
        return "no macro"
    gap, name = best
    label = macro_label(name)
    if gap == 0:
        return f"over {label}"
    return f"{gap / units:.1f} um from {label}"


def macro_label(name):
    bank = re.search(r"bank\[(\d+)\]", name)
    slot = re.search(r"slot_memories\[(\d+)\]", name)
    half = re.search(r"memory_(low|high)$", name)
    kind = f"slot {slot.group(1)}" if slot else f"tag {half.group(1)}" if half else name
    return f"bank {bank.group(1)} {kind}" if bank else kind


# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

def draw(grid, use, title, subtitle, marks, path, width):
    units = grid["units"]
    x_lines = [value / units for value in grid["gcell_x"]] + [grid["die"][2] / units]
    y_lines = [value / units for value in grid["gcell_y"]] + [grid["die"][3] / units]
    x1, y1, x2, y2 = (value / units for value in grid["die"])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    styles = [(f"bin{index}", colour, colour, 0, 0) for index, colour in enumerate(COLOURS)]
    styles += [("blocked", 0xc8c8c8, 0xc8c8c8, 0, 0), ("die", 0xffffff, 0x000000, 1, 2),
               ("macros", 0x000000, 0x000000, 1, 3), ("router", 0x00c000, 0x00c000, 1, 3),
               ("hottest", 0xff00ff, 0xff00ff, 1, 3), ("text", 0x000000, 0x000000, 0, 1)]
    layers = {style[0]: layout.layer(number + 1, 0) for number, style in enumerate(styles)}

    # Gcells, merged into runs of one bin along each row
    bins = np.where(np.isnan(use), -1, np.searchsorted(BINS, np.nan_to_num(use), side="right"))
    for row in range(bins.shape[0]):
        start = 0
        for column in range(1, bins.shape[1] + 1):
            if column < bins.shape[1] and bins[row, column] == bins[row, start]:
                continue
            value = bins[row, start]
            name = "blocked" if value < 0 else f"bin{value}"
            top.shapes(layers[name]).insert(db.DBox(x_lines[start], y_lines[row], x_lines[column], y_lines[row + 1]))
            start = column

    top.shapes(layers["die"]).insert(db.DBox(x1, y1, x2, y2))
    for _, _, _, box in grid["macros"]:
        top.shapes(layers["macros"]).insert(db.DBox(*(value / units for value in box)))
    for name, box in marks:
        top.shapes(layers[name]).insert(db.DBox(*box))

    # Title above, colour scale and key below
    size = (x2 - x1) * 0.012

    def text(value, x, y, scale=1.0, halign=db.HAlign.HAlignLeft):
        label = db.DText(value, db.DTrans(db.DVector(x, y)))
        label.size = size * scale
        label.halign = halign
        label.valign = db.VAlign.VAlignBottom
        top.shapes(layers["text"]).insert(label)

    text(title, x1, y2 + size * 1.7)
    text(subtitle, x1, y2 + size * 0.4, 0.75)
    step = (x2 - x1) * 0.032
    scale_y = y1 - size * 2.0
    for index in range(len(COLOURS)):
        left = x1 + index * step
        top.shapes(layers[f"bin{index}"]).insert(db.DBox(left, scale_y, left + step, scale_y + size))
    for index, bound in enumerate((0,) + BINS):
        text(f"{bound}", x1 + index * step, scale_y - size * 1.1, 0.7, db.HAlign.HAlignCenter)
    text("use in percent", x1 + len(COLOURS) * step + size * 0.6, scale_y, 0.8)
    key = [("blocked", "no free track"), ("macros", "macro"), ("router", "router's tightest area"),
           ("hottest", "hottest window of this map")]
    key_x = x1 + (x2 - x1) * 0.56
    for index, (name, label) in enumerate(key):
        left = key_x + (index % 2) * (x2 - x1) * 0.22
        bottom = scale_y - (index // 2) * size * 1.8
        top.shapes(layers[name]).insert(db.DBox(left, bottom, left + size, bottom + size))
        text(label, left + size * 1.5, bottom, 0.8)

    margin = size
    window = db.DBox(x1 - margin, scale_y - size * 2.0 - margin, x2 + margin, y2 + size * 3.0 + margin)
    pixels = round(width * window.height() / window.width())
    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                          ("text-font", "2"), ("apply-text-trans", "true"), ("default-text-size", str(size)),
                          ("text-color", "auto"), ("no-stipple", "false")):
        view.set_config(option, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for name, fill, frame, pattern, line_width in styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layers[name]
        node.source_cellview = index
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line_width
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(str(path), width, pixels, 0, 1, 0, window, False)


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def statistics(use):
    values = use[~np.isnan(use)]
    return {"max": values.max(), "p99": np.percentile(values, 99), "mean": values.mean(),
            "over": int((values > 100).sum()), "share": 100.0 * (values > 100).sum() / use.size}


def main():
    parser = argparse.ArgumentParser(description="Routing use per gcell from the guides of the flow's global route.")
    parser.add_argument("--grid", required=True, type=Path, help="grid file of flow/congestion_map.tcl")
    parser.add_argument("--guides", required=True, type=Path, help="guide file of flow/congestion_map.tcl")
    parser.add_argument("--usage", required=True, type=Path, help="the router's usage table of the layout")
    parser.add_argument("--tightest", required=True, help="pattern of the router's tightest area line")
    parser.add_argument("--name", required=True, help="layout name for the titles")
    parser.add_argument("--out", required=True, type=Path, help="folder for the pictures and summary")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    arguments = parser.parse_args()

    for path in (arguments.grid, arguments.guides, arguments.usage):
        if not path.is_file():
            raise ReadError(f"{path}: missing")
    grid = read_grid(arguments.grid)
    nets = read_guides(arguments.guides, grid)
    table, tightest = read_usage(arguments.usage, arguments.tightest)

    # ------------------------------------------------------------------
    # Capacity, demand and use per layer
    # ------------------------------------------------------------------

    blocks = layer_blocks(grid)
    counts = crossings(grid, nets)
    capacities, demands, uses = {}, {}, {}
    for layer in SIGNAL_LAYERS:
        capacities[layer] = capacity(grid, layer, blocks[layer])
        demands[layer] = gcell_demand(counts[layer], grid["layers"][layer]["horizontal"])
        uses[layer] = use_of(demands[layer], capacities[layer])
    total_capacity = sum(capacities.values())
    total_demand = sum(demands.values())
    uses["all"] = use_of(total_demand, total_capacity)

    lines = [f"layout     {arguments.name} ({grid['database']})",
             f"gcells     {len(grid['gcell_x'])} x {len(grid['gcell_y'])}, "
             f"{(grid['gcell_x'][1] - grid['gcell_x'][0]) / grid['units']:.3f} um, {len(nets)} routed nets",
             "",
             "Demand is the busier boundary of each gcell in the layer's direction, counted in nets whose guides",
             "cross it, and capacity the tracks that cross the gcell clear of macros and power shapes.",
             "Totals add every boundary crossing and every free gcell track, beside the router's own table.",
             "",
             f"{'layer':6s} {'capacity':>9s} {'demand':>8s} {'use %':>6s} {'router':>24s} "
             f"{'mean %':>7s} {'p99 %':>6s} {'max %':>6s} {'over 100%':>10s} {'blocked':>8s}"]
    figures = {}
    for layer in SIGNAL_LAYERS + ("all",):
        stats = statistics(uses[layer])
        figures[layer] = stats
        if layer == "all":
            capacity_sum, demand_sum = int(total_capacity.sum()), int(sum(counts[name].sum() for name in SIGNAL_LAYERS))
            resource, router_demand = sum(table[name][0] for name in SIGNAL_LAYERS), table["Total"][1]
            blocked = int(sum(((capacities[name] == 0) & (demands[name] > 0)).sum() for name in SIGNAL_LAYERS))
        else:
            capacity_sum, demand_sum = int(capacities[layer].sum()), int(counts[layer].sum())
            resource, router_demand = table[layer][0], table[layer][1]
            blocked = int(((capacities[layer] == 0) & (demands[layer] > 0)).sum())
        router = f"{router_demand}/{resource} {100.0 * router_demand / resource:.2f}"
        lines.append(f"{layer:6s} {capacity_sum:9d} {demand_sum:8d} {100.0 * demand_sum / capacity_sum:6.2f} "
                     f"{router:>24s} {stats['mean']:7.1f} {stats['p99']:6.1f} {stats['max']:6.1f} "
                     f"{stats['over']:5d} {stats['share']:4.1f}% {blocked:8d}")
    lines.append("")
    lines.append("'router' is demand/resource and use of the router's table, 'blocked' counts gcells with demand")
    lines.append("but no free track (pin access into a macro edge), which the use figures leave out.")

    # ------------------------------------------------------------------
    # Hot spots against the router's tightest area
    # ------------------------------------------------------------------

    units = grid["units"]
    pitch_x = (grid["gcell_x"][1] - grid["gcell_x"][0]) / units
    pitch_y = (grid["gcell_y"][1] - grid["gcell_y"][0]) / units
    area_x0, area_y0, area_x1, area_y1, area_fill, area_share = tightest
    columns = max(round((area_x1 - area_x0) / pitch_x), 1)
    rows = max(round((area_y1 - area_y0) / pitch_y), 1)
    windows = window_use(total_demand, total_capacity, rows, columns)
    spots = hot_spots(windows, rows, columns, HOT_SPOTS)

    def window_box(row, column):
        x_lines = grid["gcell_x"] + [grid["die"][2]]
        y_lines = grid["gcell_y"] + [grid["die"][3]]
        return (x_lines[column] / units, y_lines[row] / units, x_lines[column + columns] / units,
                y_lines[row + rows] / units)

    router_column = bisect.bisect_right(grid["gcell_x"], round(area_x0 * units)) - 1
    router_row = bisect.bisect_right(grid["gcell_y"], round(area_y0 * units)) - 1
    router_row = min(max(router_row, 0), windows.shape[0] - 1)
    router_column = min(max(router_column, 0), windows.shape[1] - 1)
    router_use = windows[router_row, router_column]
    router_box = (area_x0, area_y0, area_x1, area_y1)

    def rank_of(layer_windows, value):
        values = layer_windows[~np.isnan(layer_windows)]
        return 100.0 * (values < value).sum() / values.size

    rank = rank_of(windows, router_use) if not np.isnan(router_use) else float("nan")
    busiest, busiest_use, busiest_rank = None, -1.0, float("nan")
    for layer in SIGNAL_LAYERS:
        layer_windows = window_use(demands[layer], capacities[layer], rows, columns)
        value = layer_windows[router_row, router_column]
        if not np.isnan(value) and value > busiest_use:
            busiest, busiest_use, busiest_rank = layer, value, rank_of(layer_windows, value)

    lines += ["", f"Hottest windows of {columns} x {rows} gcells over all layers (the size of the router's tightest area):"]
    for number, (row, column, value) in enumerate(spots, 1):
        box = window_box(row, column)
        lines.append(f"  {number}  ({box[0]:.1f}, {box[1]:.1f}) ({box[2]:.1f}, {box[3]:.1f}) um  {value:5.1f}%  "
                     f"{place_name(grid, box)}")
    lines += ["", f"Router's tightest area ({area_x0:.1f}, {area_y0:.1f}) ({area_x1:.1f}, {area_y1:.1f}) um, "
                  f"{area_fill:.0f}% of what detailed routing can fill, {area_share:.1f}% of the die above 100%,",
              f"  {place_name(grid, router_box)}: {router_use:.1f}% here over all layers, above {rank:.1f}% of all windows",
              "  by layer here: " + ", ".join(
                  f"{layer} {layer_window(demands[layer], capacities[layer], router_row, router_column, rows, columns)}"
                  for layer in SIGNAL_LAYERS),
              f"  on its busiest layer {busiest} {busiest_use:.1f}%, above {busiest_rank:.1f}% of the {busiest} windows",
              f"  by this map {figures['all']['share']:.1f}% of gcells are above 100% over all layers and "
              f"{max(figures[layer]['share'] for layer in SIGNAL_LAYERS):.1f}% on the worst layer"]

    # ------------------------------------------------------------------
    # Pictures
    # ------------------------------------------------------------------

    hottest = max(SIGNAL_LAYERS, key=lambda name: figures[name]["p99"])
    lines += ["", f"Layer with the highest 99th percentile use: {hottest}"]
    arguments.out.mkdir(parents=True, exist_ok=True)
    for layer, file_name in (("all", "congestion_all.png"), (hottest, f"congestion_{hottest.lower()}.png")):
        marks = [("router", router_box)]
        if layer == "all":
            layer_spots = spots
        else:
            layer_spots = hot_spots(window_use(demands[layer], capacities[layer], rows, columns), rows, columns, 1)
            row, column, value = layer_spots[0]
            box = window_box(row, column)
            lines.append(f"Hottest window on {layer}: ({box[0]:.1f}, {box[1]:.1f}) ({box[2]:.1f}, {box[3]:.1f}) um  "
                         f"{value:5.1f}%  {place_name(grid, box)}")
        if layer_spots:
            marks.append(("hottest", window_box(*layer_spots[0][:2])))
        stats = figures[layer]
        label = "all layers M2 to M7" if layer == "all" else f"layer {layer}"
        title = f"{arguments.name}: routing use per gcell, {label}, global route of the flow"
        subtitle = (f"guides of {grid['database']}, crossing nets over free tracks: max {stats['max']:.0f}%, "
                    f"99th percentile {stats['p99']:.0f}%, {stats['share']:.1f}% of gcells above 100%")
        draw(grid, uses[layer], title, subtitle, marks, arguments.out / file_name, arguments.width)
        lines.append(f"wrote {arguments.out / file_name}")

    text = "\n".join(lines) + "\n"
    (arguments.out / "summary.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        sys.exit(1)
