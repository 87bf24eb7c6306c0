#!/usr/bin/env python3
# ------------------------------------------------------------------
# access_table.py  macro access table from bench logs
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# The macro's Liberty view charges 1.345 pJ at each clock edge, two a cycle
ENERGY_PJ = 2.69
GRADES_GHZ = (("1 GHz", 1.0), ("850 MHz", 0.85))

MACROS = [f"bank{bank}_{name}" for bank in (0, 1)
          for name in ("tag_low", "tag_high", "slot0", "slot1", "slot2", "slot3")]

COLUMNS = ["edges", "per_cycle", "lookup_enabled", "lookup_disabled", "lookup_unresolved",
           "engine_read_hit", "engine_read_clear", "update_tag_write", "update_slot_write",
           "walk_write", "reset_unknown", "unexplained", "silent_write"]
CAUSES = ["lookup_enabled", "lookup_disabled", "lookup_unresolved", "engine_read_hit",
          "engine_read_clear", "update_tag_write", "update_slot_write", "walk_write",
          "reset_unknown", "unexplained"]

HEADINGS = {
    "edges": "Edges",
    "per_cycle": "A cycle",
    "lookup_enabled": "Lookup, F1 on",
    "lookup_disabled": "Lookup, F1 off",
    "lookup_unresolved": "Lookup, no F1",
    "engine_read_hit": "Read, hit set",
    "engine_read_clear": "Read, hit clear",
    "update_tag_write": "Tag write",
    "update_slot_write": "Slot write",
    "walk_write": "Walk write",
    "reset_unknown": "Reset, x",
    "unexplained": "Unexplained",
    "silent_write": "Silent write",
}


class LogError(Exception):
    pass


# ------------------------------------------------------------------
# Log
# ------------------------------------------------------------------

def read_log(path):
    if not path.is_file():
        raise LogError(f"{path}: missing")
    lines = path.read_text(errors="replace").splitlines()
    if any("BENCH FAIL" in line for line in lines):
        raise LogError(f"{path}: BENCH FAIL")
    bench_lines = [line for line in lines if not line.startswith(("ACCESS", "- "))]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        raise LogError(f"{path}: the run does not end in BENCH PASS")

    cycles = None
    reset_cycles = None
    columns = None
    rows = {}
    ended = False
    for number, line in enumerate(lines, 1):
        if not line.startswith("ACCESS"):
            continue
        where = f"{path}:{number}"
        if ended:
            raise LogError(f"{where}: ACCESS line after ACCESS end")
        words = line.split()
        try:
            if words[:2] == ["ACCESS", "cycles"] and len(words) == 5 and words[3] == "reset_cycles":
                cycles = int(words[2])
                reset_cycles = int(words[4])
            elif words[:2] == ["ACCESS", "columns"]:
                columns = words[2:]
            elif words[:2] == ["ACCESS", "macro"] and len(words) == 3 + len(COLUMNS):
                values = dict(zip(COLUMNS, words[3:]))
                row = {name: int(value) for name, value in values.items() if name != "per_cycle"}
                row["per_cycle"] = float(values["per_cycle"])
                if words[2] in rows:
                    raise LogError(f"{where}: second row of {words[2]}")
                rows[words[2]] = row
            elif words == ["ACCESS", "end"]:
                ended = True
            else:
                raise LogError(f"{where}: unparsed ACCESS line: {line}")
        except ValueError:
            raise LogError(f"{where}: unparsed ACCESS line: {line}")

    if cycles is None:
        raise LogError(f"{path}: no ACCESS cycles line")
    if columns != COLUMNS:
        raise LogError(f"{path}: ACCESS columns are {columns}, expected {COLUMNS}")
    if not ended:
        raise LogError(f"{path}: no ACCESS end line")
    if sorted(rows) != sorted(MACROS + ["total"]):
        raise LogError(f"{path}: ACCESS rows {sorted(rows)}, expected the twelve macros and total")
    if cycles <= 0:
        raise LogError(f"{path}: {cycles} cycles")

    check_rows(path, cycles, rows)
    return {"cycles": cycles, "reset_cycles": reset_cycles, "rows": rows}


def check_rows(path, cycles, rows):
    for name, row in rows.items():
        causes = sum(row[cause] for cause in CAUSES)
        if causes != row["edges"]:
            raise LogError(f"{path}: {name} has {row['edges']} edges but {causes} by cause")
        writes = row["update_tag_write"] + row["update_slot_write"]
        if row["silent_write"] > writes:
            raise LogError(f"{path}: {name} has {row['silent_write']} silent of {writes} update writes")
        if abs(row["per_cycle"] - row["edges"] / cycles) > 1e-4:
            raise LogError(f"{path}: {name} gives {row['per_cycle']} a cycle, not {row['edges']} / {cycles}")
    for column in COLUMNS:
        if column == "per_cycle":
            continue
        total = sum(rows[name][column] for name in MACROS)
        if total != rows["total"][column]:
            raise LogError(f"{path}: total {column} is {rows['total'][column]}, the macros add up to {total}")


# ------------------------------------------------------------------
# Savings
# ------------------------------------------------------------------

# A way-directed read clocks the tag macros and one slot macro of four.
# Which one is not known here, so each slot macro keeps a quarter of the
# bank's reads with the hit bit set, which the tag macro counts.
def savings(rows):
    result = {}
    for name in MACROS:
        row = rows[name]
        bank = name.split("_")[0]
        directed = 0.0
        if "slot" in name:
            directed = row["engine_read_hit"] - rows[f"{bank}_tag_low"]["engine_read_hit"] / 4
        result[name] = {
            "lookup": row["lookup_disabled"],
            "silent": row["silent_write"],
            "directed": directed,
        }
    result["total"] = {key: sum(result[name][key] for name in MACROS) for key in ("lookup", "silent", "directed")}
    return result


def milliwatts(per_cycle, ghz):
    return per_cycle * ENERGY_PJ * ghz


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def simple_table(headings, body):
    cells = [headings] + body
    widths = [max(len(row[index]) for row in cells) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in body] + [rule, ""]


def run_section(name, path, run):
    cycles = run["cycles"]
    rows = run["rows"]
    saved = savings(rows)
    lines = []
    lines += [name, "-" * len(name), ""]
    lines += [f"The run took {cycles} cycles, {run['reset_cycles']} of them in reset ({path}). "
              "Every clock edge of a macro is counted once, under the request that caused it.", ""]

    body = []
    for macro in MACROS + ["total"]:
        row = rows[macro]
        cells = [macro]
        for column in COLUMNS:
            cells.append(f"{row['edges'] / cycles:.4f}" if column == "per_cycle" else str(row[column]))
        body.append(cells)
    lines += simple_table(["Macro"] + [HEADINGS[column] for column in COLUMNS], body)

    lines += ["The edges of all twelve macros are split by cause below.", ""]
    body = []
    for cause in CAUSES + ["silent_write"]:
        edges = rows["total"][cause]
        label = "Silent, of the writes" if cause == "silent_write" else HEADINGS[cause]
        body.append([label, str(edges), f"{edges / cycles:.4f}",
                     f"{100.0 * edges / max(rows['total']['edges'], 1):.1f}"])
    lines += simple_table(["Cause", "Edges", "A cycle", "Share (%)"], body)

    lines += ["The savings below are edges a cycle, priced at "
              f"{ENERGY_PJ} pJ for each cycle in which a macro is not clocked.", ""]
    body = []
    for macro in MACROS + ["total"]:
        parts = saved[macro]
        per_cycle = {key: value / cycles for key, value in parts.items()}
        whole = sum(per_cycle.values())
        body.append([macro, f"{per_cycle['lookup']:.4f}", f"{per_cycle['silent']:.4f}",
                     f"{per_cycle['directed']:.4f}", f"{whole:.4f}"]
                    + [f"{milliwatts(whole, ghz):.2f}" for _, ghz in GRADES_GHZ])
    lines += simple_table(["Macro", "(a) lookup", "(b) silent", "(c) directed", "Sum"]
                          + [f"mW at {grade}" for grade, _ in GRADES_GHZ], body)
    return lines


def summary(runs):
    body = []
    labels = (("lookup", "(a) no lookup read for F1 with the enable off"),
              ("silent", "(b) no silent write"),
              ("directed", "(c) way-directed engine read"))
    totals = {name: 0.0 for name, _ in runs}
    for key, label in labels:
        cells = [label]
        for name, run in runs:
            per_cycle = savings(run["rows"])["total"][key] / run["cycles"]
            totals[name] += per_cycle
            cells += [f"{per_cycle:.4f}"] + [f"{milliwatts(per_cycle, ghz):.2f}" for _, ghz in GRADES_GHZ]
        body.append(cells)
    cells = ["all three"]
    for name, _ in runs:
        cells += [f"{totals[name]:.4f}"] + [f"{milliwatts(totals[name], ghz):.2f}" for _, ghz in GRADES_GHZ]
    body.append(cells)
    headings = ["Measure"]
    for name, _ in runs:
        headings += [f"{name} a cycle"] + [f"{name} mW at {grade}" for grade, _ in GRADES_GHZ]
    return simple_table(headings, body)


def main():
    parser = argparse.ArgumentParser(description="Macro access table from bench logs")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LOG",
                        help="a bench log with the ACCESS table, under the name of its run")
    parser.add_argument("--rtl", default="", help="RTL folder the runs were made on, for the title")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    runs = []
    failures = []
    for item in arguments.run:
        name, _, log = item.partition("=")
        if not name or not log:
            failures.append(f"--run {item}: expected NAME=LOG")
            continue
        try:
            runs.append((name, read_log(Path(log)), log))
        except LogError as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"access_table: FAIL {failure}", file=sys.stderr)
        return 1

    title = "Macro accesses by cause" + (f" ({arguments.rtl})" if arguments.rtl else "")
    lines = [title, "=" * len(title), "",
             "Generated by scripts/access_table.py from the bench logs named below.", ""]
    lines += ["The estimated savings of the three measures, in edges a cycle and in mW, are listed below.", ""]
    table = summary([(name, run) for name, run, _ in runs])
    lines += table
    for name, run, log in runs:
        lines += run_section(name, log, run)
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))

    print("\n".join(table))

    for name, run, _ in runs:
        total = run["rows"]["total"]
        print(f"{name}: {run['cycles']} cycles, {total['edges'] / run['cycles']:.4f} accesses a cycle, "
              f"{total['unexplained']} unexplained, {total['reset_unknown']} unknown in reset")
    print(f"table written to {out}")

    unexplained = [name for name, run, _ in runs if run["rows"]["total"]["unexplained"]]
    if unexplained:
        print(f"access_table: FAIL unexplained macro edges in {', '.join(unexplained)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
