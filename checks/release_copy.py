#!/usr/bin/env python3
# ------------------------------------------------------------------
# release_copy.py  a release that takes another release's layout
# ------------------------------------------------------------------

# A release that builds no layout of its own (release 1.3) takes the final
# files of another (release 2.0). This fails unless each named layout file
# of the copy is byte for byte that of the source, the two patched source
# copies (SOURCE/src and COPY/src) hold the same files with the same bytes
# apart from design.json, and the two design descriptions are equal apart
# from their clocks, the copy's giving each clock at the period named.

import argparse
import filecmp
import json
import sys
from pathlib import Path


def tree(root):
    return {path.relative_to(root) for path in root.rglob("*") if path.is_file()}


def main():
    parser = argparse.ArgumentParser(description="Check a release that takes another release's layout.")
    parser.add_argument("--source", required=True, type=Path, help="build folder of the release whose layout is taken")
    parser.add_argument("--copy", required=True, type=Path, help="build folder of the release that takes it")
    parser.add_argument("--files", nargs="+", required=True, help="layout files that must be equal")
    parser.add_argument("--clock", nargs=2, action="append", required=True, metavar=("PORT", "NS"),
                        help="clock port and its period in the copy's design description")
    args = parser.parse_args()
    faults = []

    # Layout files
    for name in args.files:
        source, copy = args.source / name, args.copy / name
        if not source.is_file() or not copy.is_file():
            faults.append(f"{name}: missing in {source if not source.is_file() else copy}")
        elif not filecmp.cmp(source, copy, shallow=False):
            faults.append(f"{name}: {copy} is not byte for byte {source}")

    # Sources
    source_src, copy_src = args.source / "src", args.copy / "src"
    if not source_src.is_dir() or not copy_src.is_dir():
        faults.append(f"no patched source copy in {source_src if not source_src.is_dir() else copy_src}")
        source_files = copy_files = set()
    else:
        source_files, copy_files = tree(source_src), tree(copy_src)
    for name in sorted(source_files ^ copy_files):
        faults.append(f"src/{name}: only in {source_src if name in source_files else copy_src}")
    for name in sorted(source_files & copy_files):
        if name != Path("design.json") and not filecmp.cmp(source_src / name, copy_src / name, shallow=False):
            faults.append(f"src/{name}: differs")
    compared = len(source_files & copy_files) - (Path("design.json") in source_files & copy_files)

    # Design descriptions
    try:
        old = json.loads((source_src / "design.json").read_text())
        new = json.loads((copy_src / "design.json").read_text())
    except (OSError, ValueError) as error:
        faults.append(f"design.json: cannot read: {error}")
    else:
        wanted = [{"port": port, "period_ns": float(ns), "target_ns": float(ns)} for port, ns in args.clock]
        clocks = new.pop("clocks", None)
        old.pop("clocks", None)
        for key in sorted(set(old) | set(new)):
            if old.get(key) != new.get(key):
                faults.append(f"design.json: field {key} differs")
        if clocks != wanted:
            faults.append(f"design.json: clocks are {clocks}, not {wanted}")

    for fault in faults:
        print(f"release_copy: FAIL {fault}")
    if faults:
        return 1
    print(f"release_copy: PASS {len(args.files)} layout files byte for byte those of {args.source}; "
          f"{compared} source files equal; design.json equal apart from "
          + ", ".join(f"{port} at {ns} ns" for port, ns in args.clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
