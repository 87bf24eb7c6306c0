#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_layers.py  shapes on M8, M9, V7 and V8 in a GDS
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8")
KEPT_METALS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


class ReadError(Exception):
    pass


def layer_map(lyt):
    """Layer name to (layer, datatype) from the KLayout technology's layer map."""
    text = Path(lyt).read_text()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise ReadError(f"{lyt} has no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def count_shapes(gds, numbers):
    """Shapes on every datatype of the given GDS layer numbers, counted flat from each top cell."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise ReadError(f"cannot read: {error}")
    tops = layout.top_cells()
    if not tops:
        raise ReadError("no top cell")
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        total = 0
        for top in tops:
            shapes = layout.begin_shapes(top, index)
            while not shapes.at_end():
                total += 1
                shapes.next()
        counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + total
    return counts, [top.name for top in tops]


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description="Count shapes on M8, M9, V7 and V8 in a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--lyt", default=f"{flow_home}/platforms/asap7/KLayout/asap7.lyt",
                        help="KLayout technology with the layer map (default: the kit's)")
    args = parser.parse_args()
    try:
        names = layer_map(args.lyt)
        missing = [name for name in REMOVED + KEPT_METALS if name not in names]
        if missing:
            raise ReadError(f"the layer map has no {', '.join(missing)}")
        removed = {names[name][0]: name for name in REMOVED}
        kept = {names[name][0]: name for name in KEPT_METALS}
        counts, tops = count_shapes(args.gds, set(removed) | set(kept))
    except ImportError:
        print("gds_layers: the klayout Python module is missing")
        return 2
    except (OSError, ReadError) as error:
        print(f"gds_layers: {args.gds}: {error}")
        return 2

    # An empty or wrongly mapped GDS would pass on zero, so metal below must be there
    metal = sum(count for (layer, _), count in counts.items() if layer in kept)
    if not metal:
        print(f"gds_layers: {args.gds}: no shape on M1 to M7, so the GDS or the layer map is wrong")
        return 2

    found = {name: 0 for name in REMOVED}
    for (layer, datatype), count in sorted(counts.items()):
        if layer in removed:
            found[removed[layer]] += count
            if count:
                print(f"gds_layers: {count} shapes on {removed[layer]} ({layer}/{datatype})")
    total = sum(found.values())
    print(f"gds_layers: top cell {', '.join(tops)}, {metal} shapes on M1 to M7")
    print(f"FIGURE gds_shapes_m8_m9_v7_v8 {total}")
    if total:
        print(f"gds_layers: FAIL, {total} shapes on {', '.join(name for name, count in found.items() if count)}")
        return 1
    print("gds_layers: PASS, no shape on M8, M9, V7 or V8")
    return 0


if __name__ == "__main__":
    status = main()
    print("1 passed, 0 failed" if status == 0 else "0 passed, 1 failed")
    sys.exit(status)
