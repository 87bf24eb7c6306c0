#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py  design.json of a patched source copy
# ------------------------------------------------------------------

# Sign-off reads every path of a design.json from the project's root,
# wherever the file lies. The patched copy's own design.json names its
# files from the root of the copy, so this writes a second one beside the
# copy in which each path that the copy holds is prefixed with the copy's
# folder. Paths that the copy does not hold (the specification, the flow)
# stay those of the frozen design.

import argparse
import json
import pathlib
import sys


def move(path, source):
    return str(source / path) if (source / path).exists() else path


def main():
    parser = argparse.ArgumentParser(description="Write the design.json of a patched source copy.")
    parser.add_argument("--source", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    if source.is_absolute():
        sys.exit(f"{source}: give the copy relative to the project's root")
    design = json.loads((source / "design.json").read_text())

    # Sources and bench
    design["files"] = [move(path, source) for path in design["files"]]
    design["inc"] = [move(path, source) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [move(path, source) for path in bench.get(key) or []]
    if design.get("model"):
        design["model"] = move(design["model"], source)

    # Bench defines
    defines = bench.get("defines") or {}
    for entry in args.bench_define:
        name, separator, value = entry.partition("=")
        if not separator:
            sys.exit(f"{entry}: a define is NAME=VALUE")
        defines[name] = value
    if defines:
        bench["defines"] = defines

    missing = [path for path in design["files"] + bench["files"] if not pathlib.Path(path).exists()]
    if missing:
        sys.exit(f"files named in {source}/design.json are missing: {' '.join(missing)}")
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {args.out}: {len(design['files'])} design files and {len(bench['files'])} bench files "
          f"from {source}")


if __name__ == "__main__":
    main()
