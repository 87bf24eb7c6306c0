#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_splice.py  routed nets of a scratch DEF spliced in
# ------------------------------------------------------------------

import argparse
import re
import sys

NAME = re.compile(r"^\s*- (\S+)")


def read_vias(text):
    """Via name to the routing layers it joins, from the DEF's own VIAS section"""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = NAME.search(entry)
            if name:
                vias[name.group(1)] = set(re.findall(r"\b(M\d+)\b", entry))
    return vias


def via_layers(name, vias, lef_vias):
    if name in vias:
        return vias[name]
    if name in lef_vias:
        return lef_vias[name]
    numbers = re.fullmatch(r"VIA(\d)(\d)\w*", name)
    if numbers:
        return {f"M{numbers.group(1)}", f"M{numbers.group(2)}"}
    raise SystemExit(f"via {name} is not defined in the DEF or the LEF")


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"LAYER (M\d+)", match.group(0)))
    return vias


def split_nets(text):
    """Header before NETS, the NETS entries by name in order, and the rest"""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise SystemExit("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.split(r"(?<=;)\n(?=\s*- )", body.strip("\n")):
        name = NAME.match(entry)
        if not name:
            raise SystemExit(f"NETS entry not understood: {entry[:80]}")
        entries[name.group(1)] = entry
        order.append(name.group(1))
    return text[:start.end()], order, entries, text[end.start():]


def route_statements(entry):
    """Connections and properties before the routing, and each routing
    statement as one line without ROUTED or NEW"""
    match = re.search(r"\+ ROUTED ", entry)
    if not match:
        return entry.rstrip(" ;\n"), []
    head = entry[:match.start()].rstrip()
    statements = [part.strip() for part in re.split(r"\s+NEW\s+", entry[match.end():].rstrip(" ;\n"))]
    return head, [statement for statement in statements if statement]


def statement_kind(statement, vias, lef_vias):
    """('via', lowest metal level joined) or ('wire', metal level)"""
    via = re.search(r"\)\s+(\w+)\s*$", statement)
    if via:
        return "via", min(int(name[1:]) for name in via_layers(via.group(1), vias, lef_vias))
    return "wire", int(statement.split()[0][1:])


def held(statement, top, vias, lef_vias):
    """Wires above the top layer and vias from it upwards stay as they were"""
    kind, level = statement_kind(statement, vias, lef_vias)
    return level >= top if kind == "via" else level > top


def main():
    parser = argparse.ArgumentParser(description="Splices the routing of changed nets from a scratch DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="rewired DEF with the old wiring")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for its vias")
    parser.add_argument("--top-layer", default="M4", help="highest layer the changed nets were routed on")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    top = int(args.top_layer[1:])
    text = open(args.def_file).read()
    scratch = open(args.scratch).read()
    lef_vias = read_lef_vias(args.lef)
    vias = read_vias(text)
    scratch_vias = read_vias(scratch)
    for name, layers in scratch_vias.items():
        if name in vias and vias[name] != layers:
            raise SystemExit(f"via {name} differs between the DEF and the scratch DEF")
    missing = sorted(set(scratch_vias) - set(vias))
    if missing:
        raise SystemExit(f"the scratch DEF defines vias the DEF lacks: {missing[:5]}")

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    head, order, entries, tail = split_nets(text)
    _, _, scratch_entries, _ = split_nets(scratch)

    lines = []
    kept_total = new_total = 0
    for name in changed:
        escaped = name if name in entries else re.sub(r"([\[\]])", r"\\\1", name)
        if escaped not in entries or escaped not in scratch_entries:
            raise SystemExit(f"changed net {name} is missing from the DEF or the scratch DEF")
        old_head, old_statements = route_statements(entries[escaped])
        _, new_statements = route_statements(scratch_entries[escaped])

        kept = [statement for statement in old_statements if held(statement, top, vias, lef_vias)]
        for statement in new_statements:
            kind, level = statement_kind(statement, vias, lef_vias)
            if level >= top + (kind == "wire"):
                raise SystemExit(f"net {name}: the scratch routing reaches above {args.top_layer}: {statement}")
        statements = new_statements + kept
        if not new_statements and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", old_head)) > 1:
            raise SystemExit(f"net {name} has pins but no new routing")
        entry = old_head
        if statements:
            entry += "\n      + ROUTED " + "\n      NEW ".join(statements)
        entries[escaped] = entry + " ;"
        kept_total += len(kept)
        new_total += len(new_statements)
        lines.append(f"{name:40s} new {len(new_statements):5d}  kept {len(kept):4d}")

    with open(args.out, "w") as out:
        out.write(head)
        out.write("\n".join(entries[name] for name in order))
        out.write("\n")
        out.write(tail)
    with open(args.report, "w") as report:
        report.write(f"nets spliced        {len(changed)}\n")
        report.write(f"statements new      {new_total}\n")
        report.write(f"statements kept     {kept_total} (above {args.top_layer}, and vias down onto it)\n\n")
        report.write("\n".join(lines) + "\n")
    print(f"nets spliced: {len(changed)}, statements new {new_total}, kept {kept_total}")


if __name__ == "__main__":
    sys.exit(main())
