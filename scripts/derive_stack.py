#!/usr/bin/env python3
# ------------------------------------------------------------------
# derive_stack.py  ASAP7 platform copy without the layers above M7
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Layers of the cost-down stack
REMOVED = ("M8", "M9", "V7", "V8")

# V9 and Pad stand on M9. Without it no via can be defined on V9, and the
# router refuses a cut layer that has none, so both go with M9. A block
# never uses the pad layer.
ABOVE_M9 = ("V9", "Pad")

DROPPED = REMOVED + ABOVE_M9
NAMED = re.compile(r"\b(" + "|".join(DROPPED) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TCL_SETUP = ("openRoad/make_tracks.tcl", "setRC.tcl")
RCX_RULES = "rcx_patterns.rules"

# Liberty and GDS are large and read only, so they are linked
LINKED = ("lib", "gds")


class DeriveError(Exception):
    pass


# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

STATEMENT = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")


def lef_statements(lines):
    """Yield (kind, name, first line, END line) of every top-level LAYER, VIA and VIARULE."""
    index = 0
    while index < len(lines):
        match = STATEMENT.match(lines[index])
        if not match:
            index += 1
            continue
        name = match.group(2)
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        last = index + 1
        while last < len(lines) and not end.match(lines[last]):
            last += 1
        if last == len(lines):
            raise DeriveError(f"{match.group(1)} {name} has no END")
        yield match.group(1), name, index, last
        index = last + 1


def layer_types(lines):
    layers = {}
    for kind, name, first, last in lef_statements(lines):
        if kind == "LAYER":
            match = re.search(r"^\s*TYPE\s+(\w+)\s*;", "".join(lines[first:last]), re.M)
            layers[name] = match.group(1) if match else None
    return layers


def routing_layers(lines):
    return [name for name, kind in layer_types(lines).items() if kind == "ROUTING"]


def check_vias(lines):
    """Every cut layer above the first routing layer needs a via, or the router stops."""
    named = set()
    for kind, name, first, last in lef_statements(lines):
        if kind == "VIA":
            named.update(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(lines[first:last]), re.M))
    above_first = False
    for name, kind in layer_types(lines).items():
        above_first = above_first or kind == "ROUTING"
        if above_first and kind == "CUT" and name not in named:
            raise DeriveError(f"technology LEF keeps cut layer {name} with no via on it")


def derive_lef(text):
    lines = text.splitlines(keepends=True)
    dropped = [False] * len(lines)
    for kind, name, first, last in lef_statements(lines):
        body = "".join(lines[first:last + 1])
        own = kind == "LAYER" and name in DROPPED
        uses = re.search(r"^\s*LAYER\s+(" + "|".join(DROPPED) + r")\s*;", body, re.M)
        if not (own or uses):
            continue
        # The blank lines after a statement go with it
        last += 1
        while last < len(lines) and not lines[last].strip():
            last += 1
        for index in range(first, last):
            dropped[index] = True
    kept = [line for line, gone in zip(lines, dropped) if not gone]
    left = [line for line in kept if NAMED.search(line)]
    if left:
        raise DeriveError(f"technology LEF still names a removed layer: {left[0].strip()}")
    check_vias(kept)
    return "".join(kept)


# ------------------------------------------------------------------
# Routing set-up
# ------------------------------------------------------------------

def derive_tcl(text, name):
    kept = []
    for line in text.splitlines(keepends=True):
        if not NAMED.search(line):
            kept.append(line)
            continue
        if line.rstrip().endswith("\\") or (kept and kept[-1].rstrip().endswith("\\")):
            raise DeriveError(f"{name}: a continued command names a removed layer: {line.strip()}")
    return "".join(kept)


# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------

# The rules index metals by routing level. M8, M9 and Pad are levels 8 to 10
# of the kit, so M1 to M7 keep their numbers and only LayerCount changes.
def level_map(kit_layers):
    mapping, shift = {0: 0}, 0
    for level, name in enumerate(kit_layers, start=1):
        if name in DROPPED:
            mapping[level] = None
            shift += 1
        else:
            mapping[level] = level - shift
    return mapping


SECTION = re.compile(r"^Metal\s+\d+")
HEADER_NUMBER = re.compile(r"(?<=\s)\d+(?=\s|$)")


def derive_rcx(text, kit_layers):
    mapping = level_map(kit_layers)
    lines = text.splitlines(keepends=True)

    count = [index for index, line in enumerate(lines) if line.startswith("LayerCount")]
    if len(count) != 1 or int(lines[count[0]].split()[1]) != len(kit_layers):
        raise DeriveError(f"{RCX_RULES}: LayerCount does not match the {len(kit_layers)} routing layers of the LEF")
    lines[count[0]] = f"LayerCount {sum(1 for level in mapping.values() if level)}\n"

    kept, keep = [], True
    for line in lines:
        if line.startswith("END DensityModel"):
            keep = True
        elif SECTION.match(line):
            numbers = [int(number) for number in HEADER_NUMBER.findall(line.rstrip("\n"))]
            if any(number not in mapping for number in numbers):
                raise DeriveError(f"{RCX_RULES}: level out of range in '{line.strip()}'")
            keep = all(mapping[number] is not None for number in numbers)
            if keep:
                line = HEADER_NUMBER.sub(lambda match: str(mapping[int(match.group())]), line)
        if keep:
            kept.append(line)
    return "".join(kept)


# ------------------------------------------------------------------
# Platform copy
# ------------------------------------------------------------------

def derive(kit, out):
    kit, out = Path(kit), Path(out)
    if not (kit / TECH_LEF).is_file():
        raise DeriveError(f"no technology LEF at {kit / TECH_LEF}")

    kit_lef = (kit / TECH_LEF).read_text()
    kit_lines = kit_lef.splitlines(keepends=True)
    kit_layers = routing_layers(kit_lines)
    missing = [name for name in REMOVED if name.startswith("M") and name not in kit_layers]
    if missing:
        raise DeriveError(f"the kit has no routing layer {', '.join(missing)}")
    order = list(layer_types(kit_lines))
    above = order[order.index("M9") + 1:]
    if above != list(ABOVE_M9):
        raise DeriveError(f"the kit has {', '.join(above) or 'nothing'} above M9, not {', '.join(ABOVE_M9)}")

    derived = {TECH_LEF: derive_lef(kit_lef),
               RCX_RULES: derive_rcx((kit / RCX_RULES).read_text(), kit_layers)}
    for name in TCL_SETUP:
        derived[name] = derive_tcl((kit / name).read_text(), name)

    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit)
        target = staging / relative
        if source.is_dir():
            target.mkdir(parents=True, exist_ok=True)
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        key = relative.as_posix()
        if key in derived:
            target.write_text(derived[key])
        elif relative.parts[0] in LINKED:
            target.symlink_to(source.resolve())
        else:
            shutil.copy2(source, target)

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    return sorted(derived)


def main():
    flow_home = os.environ.get("FLOW_HOME")
    parser = argparse.ArgumentParser(description="Copy the ASAP7 platform without M8, M9, V7 and V8, "
                                                 "and without V9 and Pad, which stand on M9.")
    parser.add_argument("--kit", default=flow_home and f"{flow_home}/platforms/asap7",
                        help="installed platform (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/platform/asap7_m7", help="folder of the copy")
    args = parser.parse_args()
    if not args.kit:
        parser.error("FLOW_HOME is not set; give --kit")
    try:
        changed = derive(args.kit, args.out)
    except (DeriveError, OSError) as error:
        print(f"derive_stack: {error}", file=sys.stderr)
        return 1
    print(f"derive_stack: {args.out} from {args.kit}; changed {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
