#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_picture.py  README picture of macros, cells and spares
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
SWAPPED = ("E", "W", "FE", "FW")

# ------------------------------------------------------------------
# Drawing style
# ------------------------------------------------------------------

# Cells smaller than a few pixels are drawn as squares of this side in um,
# centred on the cell, so that a single patch cell still shows.
MARKER = 1.4
PIN_LENGTH = 2.5
PIN_WIDTH = 0.5
LABEL_SIZE = 5.5
LEGEND_SIZE = 4.5
LEGEND_COLUMNS = 3

STYLES = {
    "die":          {"fill": 0xffffff, "frame": 0x404040, "pattern": 1, "width": 1},
    "cells":        {"fill": 0xd4d4d4, "frame": 0xd4d4d4, "pattern": 0, "width": 0},
    "macros":       {"fill": 0xe3edf7, "frame": 0x1f4e79, "pattern": 0, "width": 2},
    "patch":        {"fill": 0xd62728, "frame": 0xd62728, "pattern": 0, "width": 0},
    "spare_unused": {"fill": 0x2ca02c, "frame": 0x2ca02c, "pattern": 0, "width": 0},
    "spare_used":   {"fill": 0xff7f0e, "frame": 0xff7f0e, "pattern": 0, "width": 0},
    "pins":         {"fill": 0x6a3d9a, "frame": 0x6a3d9a, "pattern": 0, "width": 0},
    "labels":       {"fill": 0x1f4e79, "frame": 0x1f4e79, "pattern": 0, "width": 2},
    "legend":       {"fill": 0x202020, "frame": 0x202020, "pattern": 0, "width": 2},
}

LEGEND = (
    ("macros", "SRAM macro"),
    ("cells", "standard cells"),
    ("pins", "signal pins"),
    ("patch", "patch cells (eco_*)"),
    ("spare_unused", "spare cells, unused"),
    ("spare_used", "spare cells, used"),
)


class ReadError(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_masters(paths):
    """Master name to size, class and output pins."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": None, "class": "", "outputs": set()})
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, die, placed components, pin locations and the connections of each net."""
    units = None
    die = None
    components = []
    pins = []
    nets = {}
    section = None
    pin = None
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    die = values[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    components.append((unescape(words[1]), words[2], float(placed.group(1)),
                                       float(placed.group(2)), placed.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": unescape(words[1]), "signal": "USE SIGNAL" in line}
                    pins.append(pin)
                if pin is not None:
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if placed:
                        pin["at"] = (float(placed.group(1)), float(placed.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    net = nets.setdefault(unescape(words[1]), [])
                    words = words[2:]
                elif net is None or words[0] != "(":
                    net = None
                    continue
                for instance, pin_name in re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0]):
                    net.append((unescape(instance), pin_name))
                if "+" in words or ";" in words:
                    net = None
    if units is None or die is None:
        raise ReadError(f"{path} has no units or die area")
    if not components:
        raise ReadError(f"{path} places no component")
    return units, die, components, pins, nets


# ------------------------------------------------------------------
# Classes of instances
# ------------------------------------------------------------------

def macro_label(name):
    """Bank and kind of an SRAM macro, from its instance name."""
    bank = re.search(r"bank\[(\d+)\]", name)
    slot = re.search(r"slot\w*\[(\d+)\]", name)
    half = re.search(r"memory_(low|high)$", name)
    if bank and "tag" in name:
        return f"tag{' ' + half.group(1) if half else ''}\nbank {bank.group(1)}"
    if bank and slot:
        return f"slot {slot.group(1)}\nbank {bank.group(1)}"
    raise ReadError(f"macro {name} names no bank with a tag or slot memory")


def used_spares(spares, masters, components, nets, listed):
    """Spare instances that serve the logic: those listed, or else those whose output drives a load."""
    if listed is not None:
        unknown = sorted(set(listed) - set(spares))
        if unknown:
            raise ReadError(f"the list names cells that are no spare: {', '.join(unknown[:6])}")
        return set(listed)
    kinds = {name: master for name, master, *_ in components}
    used = set()
    for connections in nets.values():
        drivers = [instance for instance, pin in connections
                   if instance in spares and pin in masters[kinds[instance]]["outputs"]]
        for driver in drivers:
            loads = [instance for instance, pin in connections if instance != driver]
            # A tie cell always drives its own group's spares, so only a
            # load outside the spares counts for it
            if masters[kinds[driver]]["class"] in TIE_CLASSES:
                loads = [instance for instance in loads if instance not in spares]
            if loads:
                used.add(driver)
    return used


def read_list(path):
    names = []
    with open(path) as file:
        for line in file:
            line = line.split("#")[0].strip()
            if line:
                names.append(line)
    return names


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

def cell_box(x, y, orient, size, units, marker=0.0):
    width, height = size
    if orient in SWAPPED:
        width, height = height, width
    box = db.DBox(x / units, y / units, x / units + width, y / units + height)
    if marker:
        centre = box.center()
        half_width = max(width, marker) / 2
        half_height = max(height, marker) / 2
        box = db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
    return box


def add_text(shapes, text, x, y, size, halign, valign, rotation=0):
    label = db.DText(text, db.DTrans(rotation, False, db.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a final DEF for the README.")
    parser.add_argument("--def", dest="design", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="image width in pixels")
    arguments = parser.parse_args()

    masters = read_masters(arguments.lef)
    units, die, components, pins, nets = read_def(arguments.design)
    missing = sorted({master for _, master, *_ in components if master not in masters or not masters[master]["size"]})
    if missing:
        raise ReadError(f"no LEF size for {', '.join(missing[:6])}")

    spares = {name for name, *_ in components if name.startswith("spare_")}
    list_path = os.environ.get("SPARE_USED_LIST", "")
    listed = read_list(list_path) if list_path else None
    used = used_spares(spares, masters, components, nets, listed)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLES)}

    # ------------------------------------------------------------------
    # Die, cells and macros
    # ------------------------------------------------------------------

    x1, y1, x2, y2 = (value / units for value in die)
    top.shapes(layers["die"]).insert(db.DBox(x1, y1, x2, y2))

    counts = dict.fromkeys(("macros", "cells", "patch", "spare_unused", "spare_used"), 0)
    for name, master, x, y, orient in components:
        kind = masters[master]["class"]
        if kind.startswith(PHYSICAL_CLASSES):
            continue
        if kind.startswith("BLOCK"):
            box = cell_box(x, y, orient, masters[master]["size"], units)
            top.shapes(layers["macros"]).insert(box)
            # The macros are narrow and tall, so their labels run upright
            add_text(top.shapes(layers["labels"]), macro_label(name), box.center().x, box.center().y, LABEL_SIZE,
                     db.HAlign.HAlignCenter, db.VAlign.VAlignCenter, 1)
            counts["macros"] += 1
        elif name.startswith("eco_"):
            top.shapes(layers["patch"]).insert(cell_box(x, y, orient, masters[master]["size"], units, MARKER))
            counts["patch"] += 1
        elif name in spares:
            group = "spare_used" if name in used else "spare_unused"
            top.shapes(layers[group]).insert(cell_box(x, y, orient, masters[master]["size"], units, MARKER))
            counts[group] += 1
        else:
            top.shapes(layers["cells"]).insert(cell_box(x, y, orient, masters[master]["size"], units))
            counts["cells"] += 1

    # Pins are drawn as ticks across the die edge, since their shapes are
    # far below a pixel
    signal_pins = 0
    for pin in pins:
        if not pin["signal"] or "at" not in pin:
            continue
        px, py = (value / units for value in pin["at"])
        if abs(py - y2) < abs(py - y1):
            box = db.DBox(px - PIN_WIDTH / 2, y2 - PIN_LENGTH / 2, px + PIN_WIDTH / 2, y2 + PIN_LENGTH / 2)
        else:
            box = db.DBox(px - PIN_WIDTH / 2, y1 - PIN_LENGTH / 2, px + PIN_WIDTH / 2, y1 + PIN_LENGTH / 2)
        top.shapes(layers["pins"]).insert(box)
        signal_pins += 1

    if not counts["macros"] or not counts["cells"] or not signal_pins:
        raise ReadError(f"nothing to draw of some kind: {counts}, {signal_pins} signal pins")

    # ------------------------------------------------------------------
    # Legend below the die
    # ------------------------------------------------------------------

    step = (x2 - x1) / LEGEND_COLUMNS
    row_height = LEGEND_SIZE * 1.6
    for index, (kind, text) in enumerate(LEGEND):
        left = x1 + (index % LEGEND_COLUMNS) * step + step / 6
        legend_y = y1 - PIN_LENGTH / 2 - (index // LEGEND_COLUMNS + 1) * row_height
        swatch = db.DBox(left, legend_y, left + LEGEND_SIZE, legend_y + LEGEND_SIZE)
        top.shapes(layers[kind]).insert(swatch)
        add_text(top.shapes(layers["legend"]), text, left + LEGEND_SIZE * 1.5, legend_y + LEGEND_SIZE / 2,
                 LEGEND_SIZE, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)

    # ------------------------------------------------------------------
    # Image
    # ------------------------------------------------------------------

    margin = 2.0
    window = db.DBox(x1 - margin, legend_y - margin, x2 + margin, y2 + PIN_LENGTH / 2 + margin)
    height = round(arguments.width * window.height() / window.width())

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("default-text-size", str(LABEL_SIZE)),
                       ("text-color", "auto"), ("no-stipple", "false")):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for name, style in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layers[name]
        node.source_cellview = index
        node.fill_color = style["fill"]
        node.frame_color = style["frame"]
        node.dither_pattern = style["pattern"]
        node.width = style["width"]
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, window, False)

    print(f"drew {counts['macros']} macros, {counts['cells']} standard cells, {counts['patch']} patch cells, "
          f"{counts['spare_unused']} unused and {counts['spare_used']} used spare cells "
          f"({'list ' + list_path if listed is not None else 'by connectivity'}), {signal_pins} signal pins")
    print(f"wrote {arguments.out}, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    try:
        main()
    except (ReadError, OSError, ValueError) as error:
        print(f"floorplan_picture: {error}")
        sys.exit(1)
